#!/bin/bash
# Unit tests of the arithmetic units, the force pipeline and the predictor
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/arith
build=${1:-$root/build/arith/unit}
count=${UNIT_VECTORS:-20000}
mkdir -p "$build"

# Every bench reads the design's whole file list and the cell and macro models, and elaborates
# only below its own top, so a new RTL file needs no edit here.
sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
  "$root/design.json" "$root")
models=$(ls "$root"/models/*.sv)

build_bench() {
  local top=$1
  shift
  verilator --binary --build-jobs 2 --timing -Wno-fatal -Wno-INITIALDLY --top-module "$top" -Mdir "$build/obj_$top" \
    -o "$top" "$@" > "$build/$top.build.log" 2>&1
}

# Totals over every run, read from each run's closing line
passed=0
failed=0

run() {
  local log=$1
  shift
  "$@" > "$log" 2>&1 || true
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
  if [ -z "$line" ]; then
    echo "no result line in $log"
    failed=$((failed + 1))
    return
  fi
  echo "$(basename "$log" .log): $line"
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

# A run on one corrupted expected word per file must fail, or the check is void.
expect_failure() {
  local log=$1
  local want=$2
  shift 2
  "$@" > "$log" 2>&1 || true
  if grep -qE "^[0-9]+ passed, $want failed$" "$log"; then
    echo "$(basename "$log" .log): the corrupted vectors were caught"
  else
    echo "$(basename "$log" .log): the corrupted vectors were not caught"
    failed=$((failed + 1))
  fi
}

build_bench tb_arith $here/tb_arith.sv $here/unit_check.sv $sources $models
build_bench tb_pipe $here/tb_pipe.sv $sources $models
build_bench tb_pred $here/tb_pred.sv $sources $models

python3 $here/gen_vectors.py "$build/units" --count "$count"
run "$build/units.log" "$build/obj_tb_arith/tb_arith" +vectors="$build/units"

for seed in 1 2 3; do
  python3 $here/gen_pipe_vectors.py "$build/pipe$seed" --seed $seed --sweeps 8 --particles 128 > /dev/null
  run "$build/pipe$seed.log" "$build/obj_tb_pipe/tb_pipe" +vectors="$build/pipe$seed"
done

for seed in 1 2; do
  python3 $here/gen_pred_vectors.py "$build/pred$seed" --seed $seed --sweeps 4 > /dev/null
  run "$build/pred$seed.log" "$build/obj_tb_pred/tb_pred" +vectors="$build/pred$seed"
done

python3 $here/gen_vectors.py "$build/units_bad" --count 2000 --inject
expect_failure "$build/units_bad.log" 13 "$build/obj_tb_arith/tb_arith" +vectors="$build/units_bad"
python3 $here/gen_pipe_vectors.py "$build/pipe_bad" --inject > /dev/null
expect_failure "$build/pipe_bad.log" 1 "$build/obj_tb_pipe/tb_pipe" +vectors="$build/pipe_bad"
python3 $here/gen_pred_vectors.py "$build/pred_bad" --inject > /dev/null
expect_failure "$build/pred_bad.log" 16 "$build/obj_tb_pred/tb_pred" +vectors="$build/pred_bad"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
