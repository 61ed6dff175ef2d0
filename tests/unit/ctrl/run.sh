#!/bin/sh
# Builds and runs the control units' benches in Verilator; BENCH PASS on the last line of each run
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/ctrl}
bench=$1
shift
mkdir -p "$build/$bench"

# plusargs go to the run, everything else to Verilator
build_options=""
run_options=""
for option in "$@"; do
  case "$option" in
    +*) run_options="$run_options $option" ;;
    *) build_options="$build_options $option" ;;
  esac
done

rtl="fpe_sync fpe_reset_sync fpe_clock_gate fpe_ram_256x64 fpe_rf_64x64 fpe_gray_follow fpe_gather
     fpe_acc_lane fpe_result_port fpe_readback fpe_acc fpe_nbr fpe_load fpe_ctrl fpe_apb"
files=""
for name in $rtl; do
  files="$files $root/rtl/$name.sv"
done
files="$files $root/models/ICGx1_ASAP7_75t_R.sv $root/models/fakeregfile_64x64.sv $root/models/fakeram_256x64.sv"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "${bench}_tb" \
  -Mdir "$build/$bench/obj" $build_options $files "$root/tests/unit/ctrl/${bench}_tb.sv" > "$build/$bench/build.log" 2>&1 \
  || { tail -30 "$build/$bench/build.log"; exit 1; }

"$build/$bench/obj/V${bench}_tb" $run_options > "$build/$bench/run.log" 2>&1 || true
grep -v '^- ' "$build/$bench/run.log" | tail -1
grep -v '^- ' "$build/$bench/run.log" | tail -1 | grep -q '^BENCH PASS'
