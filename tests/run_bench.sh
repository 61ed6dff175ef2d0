#!/bin/bash
# Runs the testbench's runs of design.json in Verilator and in the runners of tools/bench_*.sh
set -u
cd "$(dirname "$0")/.."

jobs=4
others=1
filters=()
while [ $# -gt 0 ]; do
  case "$1" in
    --only-verilator) others=0 ;;
    --jobs) jobs="$2"; shift ;;
    *) filters+=("$1") ;;
  esac
  shift
done

build=${BENCH_BUILD:-build/tb}/verilator
logs=${BENCH_BUILD:-build/tb}/verilator/logs
mkdir -p "$build" "$logs"

# sources and runs from design.json
eval "$(python3 tests/bench_config.py shell)"

echo "building the bench in Verilator"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top "$BENCH_TOP" -Mdir "$build" -j "$jobs" -O2 \
     "${RTL_FILES[@]}" "${BENCH_FILES[@]}" >"$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "0 passed, ${#RUN_ARGS[@]} failed"
  exit 1
fi

run_one() {
  local name="$1" args="$2" log="$logs/$1.log"
  local begin end
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/V$BENCH_TOP" $args "+period_ns=$PERIOD_NS" >"$log" 2>&1
  end=$(date +%s.%N)
  echo "$end - $begin" | bc >"$log.seconds"
}

selected=()
for index in "${!RUN_ARGS[@]}"; do
  name="${RUN_NAMES[$index]}"
  if [ ${#filters[@]} -gt 0 ]; then
    keep=0
    for filter in "${filters[@]}"; do
      case "$name" in *"$filter"*) keep=1 ;; esac
    done
    [ $keep -eq 1 ] || continue
  fi
  selected+=("$index")
done

for index in "${selected[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 0.05
  done
  run_one "${RUN_NAMES[$index]}" "${RUN_ARGS[$index]}" &
done
wait

passed=0
failed=0
for index in "${selected[@]}"; do
  name="${RUN_NAMES[$index]}"
  if python3 tests/bench_config.py verdict "$logs/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

if [ $others -eq 1 ]; then
  for runner in tools/bench_*.sh; do
    [ -x "$runner" ] || continue
    closing=$("$runner" "${filters[@]}" | tee /dev/stderr | tail -1)
    passed=$((passed + $(echo "$closing" | awk '{print $1}')))
    failed=$((failed + $(echo "$closing" | awk '{print $3}')))
  done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
