#!/bin/bash
# Reset sweep in gatesyn and poppy: reset_sweep.sh synth OUT, or reset_sweep.sh sim OUT CASE SDF FILES...
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
verb=${1:-}
out=${2:-}
[ -n "$out" ] || { echo "reset-sweep: FAIL, no build folder given"; exit 1; }
mkdir -p "$out"

case $verb in
synth)
  log=$out/synth.log
  rm -f "$out/ripple_fpe.v"
  start=$SECONDS
  SWEEP_OUT=$out SWEEP_THREADS=${SWEEP_THREADS:-4} timeout 600 gatesyn "$root/tools/reset_sweep_synth.tcl" > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  if [ $status -ne 0 ] || [ ! -s "$out/ripple_fpe.v" ]; then
    grep -E '^ERROR' "$log" | head -5
    echo "reset-sweep: FAIL, synthesis exit $status after $seconds s (log $log)"
    exit 1
  fi
  echo "reset-sweep: synthesis in $seconds s, $(grep -c '^ *DFF' "$out/ripple_fpe.v") flops"
  ;;

sim)
  sweep_case=$3
  sdf=$4
  shift 4
  log=$out/case_$sweep_case.log
  [ -n "${FLOW_HOME:-}" ] || { echo "reset-sweep: FAIL, FLOW_HOME is not set"; exit 1; }
  kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
  cells=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
  for file in "${cells[@]}" "$sdf" "$@"; do
    [[ $file == +* ]] || [ -s "$file" ] || { echo "reset-sweep: FAIL, missing $file"; exit 1; }
  done

  # OpenSTA writes min and max delays with an empty typical field, so max is taken. Timing
  # checks are off and notifiers rest, so that every flop takes its D at the edge.
  start=$SECONDS
  timeout 600 poppy sim --threads 1 --build-threads 4 --top reset_sweep_tb --seed 1 \
    -sdf "max:reset_sweep_tb.dut=$sdf" -sdf_mtm max +notimingchecks +no_notifier \
    "${cells[@]}" "$@" "+case=$sweep_case" > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  if [ $status -ne 0 ]; then
    grep -iE 'error' "$log" | head -5
    echo "reset-sweep: FAIL, case $sweep_case, exit $status after $seconds s (log $log)"
    exit 1
  fi

  # Every cell of the netlist must take its delays from the SDF. Wire entries may go unapplied,
  # such as those to the black boxes' pins, since every wire is ideal and they are all zero.
  annotation=$(grep '^\[sdf\]' "$log")
  iopaths=$(sed -nE 's/.*IOPATH ([0-9]+) \(([0-9]+) applied\).*/\1 \2/p' <<< "$annotation")
  if [ -z "$annotation" ] || [ -z "$iopaths" ] || [ "${iopaths% *}" != "${iopaths#* }" ] \
      || ! grep -q '(0 not found, 0 CELLTYPE mismatch)' <<< "$annotation" \
      || ! grep -q 'parse errors 0;' <<< "$annotation" \
      || grep INTERCONNECT "$sdf" | grep -qv '(0\.000::0\.000))$'; then
    echo "$annotation"
    echo "reset-sweep: FAIL, case $sweep_case, the SDF was not applied whole (log $log)"
    exit 1
  fi
  echo "reset-sweep: case $sweep_case simulated in $seconds s, ${iopaths#* } cell delays annotated"
  ;;

*)
  echo "reset-sweep: FAIL, unknown step '$verb'"
  exit 1
  ;;
esac
