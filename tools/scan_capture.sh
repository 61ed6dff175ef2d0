#!/bin/bash
# Capture test of the routed netlist against the synthesized one in poppy (tests/capture/)
# NETLIST, REFERENCE and DEFINITION name the inputs, CAPTURE_BUILD the build folder, PATTERNS the
# patterns for each clock.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${NETLIST:-$root/build/flow/results/asap7/ripple_fpe/base/6_final.v}
reference=${REFERENCE:-$root/build/synth/ripple_fpe.v}
build=${CAPTURE_BUILD:-$root/build/test_handoff/capture}
definition=${DEFINITION:-$root/build/test_handoff/ripple_fpe_scan.stil}
patterns=${PATTERNS:-8}
seed=${SEED:-1}

for file in "$netlist" "$reference" "$definition"; do
  [ -s "$file" ] || { echo "scan_capture: FAIL, no file $file"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "scan_capture: FAIL, FLOW_HOME is not set"; exit 1; }
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$build"
mkdir -p "$build/models"

# The kit models only the RVT cells, so the LVT and SLVT names are run-time copies.
cell_files=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
for file in "${cell_files[@]}"; do
  [ -f "$file" ] || { echo "scan_capture: FAIL, missing $file"; exit 1; }
  for vt in R L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$build/models/$(basename "$file" .v)_$vt.v"
  done
done

# The synthesized netlist's flops become loadable ones.
sed -E 's/^(\s*)DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL)\b/\1capture_reference_flop/' "$reference" > "$build/reference.v"
grep -q '^module ripple_fpe(' "$build/reference.v" || { echo "scan_capture: FAIL, no module ripple_fpe in $reference"; exit 1; }

python3 "$root/tests/scan/trace_chains.py" "$netlist" "$build/chains.txt" \
  --stubs "$build/models/physical.v" --models "$build"/models/*.v "$root/tests/capture/capture_macros.sv" \
  > "$build/trace.log" || { cat "$build/trace.log"; echo "scan_capture: FAIL, chains could not be traced"; exit 1; }
for side in routed reference; do
  mkdir -p "$build/$side"
  python3 "$root/tests/capture/capture_loader.py" "$definition" "$netlist" "$build/reference.v" --side $side \
    --table "$build/flops.txt" --loader "$build/$side/capture_loader.svh" \
    || { echo "scan_capture: FAIL, no loader for $definition"; exit 1; }
done

# The routed run writes the record that the run of the synthesized netlist repeats.
start=$SECONDS
failed=0
for side in routed reference; do
  design=$netlist
  defines=()
  if [ $side = reference ]; then
    design=$build/reference.v
    defines=(+define+REFERENCE)
  fi
  timeout 1800 poppy sim --threads 4 --build-threads 4 -nospecify --timescale 1ns/1ps --top capture_tb --seed "$seed" \
    "${defines[@]}" -I "$build/$side" "$root/tests/capture/capture_macros.sv" "$build"/models/*.v "$design" \
    "$root/tests/capture/capture_tb.sv" "+flops=$build/flops.txt" "+patterns=$patterns" "+record=$build/record.txt" \
    "$@" > "$build/$side.log" 2>&1
  status=$?
  echo "$side netlist:"
  grep -E '^(pattern|chain|mismatches|[0-9]+ patterns|SCAN CAPTURE)|^  ' "$build/$side.log" | head -60
  grep -i error "$build/$side.log" | head -5
  if [ $status -eq 124 ]; then
    echo "scan_capture: FAIL, the $side run timed out (log $build/$side.log)"
    exit 1
  elif [ $status -ne 0 ]; then
    echo "scan_capture: the $side run ended with exit $status (log $build/$side.log)"
    failed=1
  fi
  [ -s "$build/record.txt" ] || { echo "scan_capture: FAIL, no record from the routed run"; exit 1; }
done
seconds=$((SECONDS - start))

grep -q '^SCAN CAPTURE ROUTED PASS' "$build/routed.log" || failed=1
grep -q '^SCAN CAPTURE PASS' "$build/reference.log" || failed=1
if [ $failed -ne 0 ]; then
  echo "scan_capture: FAIL after $seconds s (logs $build/routed.log, $build/reference.log)"
  exit 1
fi
echo "scan_capture: PASS in $seconds s"
