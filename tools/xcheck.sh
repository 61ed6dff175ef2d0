#!/bin/bash
# Four-state reset check of the RTL in poppy (tests/unit/ctrl/xcheck_tb.sv)
# RTL_DIR points at another copy of rtl/, and extra words go to poppy as they are.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(cd "${RTL_DIR:-$root/rtl}" && pwd) || { echo "xcheck: FAIL, no RTL folder"; exit 1; }
build=${XCHECK_BUILD:-$root/build/sim/xcheck}
log=$build/xcheck.log
mkdir -p "$build"

files=()
for name in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json"); do
  files+=("$rtl_dir/${name#rtl/}")
done
for file in "${files[@]}" "$root"/models/*.sv "$root/tests/unit/ctrl/xcheck_tb.sv"; do
  [ -f "$file" ] || { echo "xcheck: FAIL, missing $file"; exit 1; }
done

start=$SECONDS
timeout 300 poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps --top xcheck_tb --seed 1 \
  "${files[@]}" "$root"/models/*.sv "$root/tests/unit/ctrl/xcheck_tb.sv" "$@" > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))

grep -i error "$log" | grep -v "^BENCH" | head -5
grep -E '^(checked|BENCH)|packets' "$log"
if [ $status -eq 124 ]; then
  echo "xcheck: FAIL, timed out after $seconds s (log $log)"
  exit 1
elif [ $status -ne 0 ]; then
  echo "xcheck: FAIL, exit $status after $seconds s (log $log)"
  exit 1
elif [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
  echo "xcheck: FAIL, no BENCH PASS at the end of $log"
  exit 1
fi
echo "xcheck: PASS in $seconds s"
