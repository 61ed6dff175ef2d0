#!/bin/bash
# Scan shift of the routed netlist in poppy (tests/scan/scan_shift_tb.sv)
# NETLIST names another netlist, SCAN_BUILD another build folder.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${NETLIST:-$root/build/flow/results/asap7/ripple_fpe/base/6_final.v}
build=${SCAN_BUILD:-$root/build/sim/scan}
log=$build/scan_shift.log

[ -s "$netlist" ] || { echo "scan_shift: FAIL, no netlist $netlist"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "scan_shift: FAIL, FLOW_HOME is not set"; exit 1; }
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$build/models"
mkdir -p "$build/models"

# The kit models only the RVT cells, so the LVT and SLVT names are run-time copies. Its own
# clock-gate models stand in for models/ICGx1_ASAP7_75t_R.sv, which has the RVT name alone.
cell_files=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
for file in "${cell_files[@]}"; do
  [ -f "$file" ] || { echo "scan_shift: FAIL, missing $file"; exit 1; }
  for vt in R L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$build/models/$(basename "$file" .v)_$vt.v"
  done
done
macros=("$root"/models/fake*.sv)

python3 "$root/tests/scan/trace_chains.py" "$netlist" "$build/chains.txt" \
  --stubs "$build/models/physical.v" --models "$build"/models/*.v "${macros[@]}" \
  || { echo "scan_shift: FAIL, chains could not be traced"; exit 1; }

start=$SECONDS
timeout 1200 poppy sim --threads 4 --build-threads 4 -nospecify --timescale 1ns/1ps --top scan_shift_tb --seed 1 \
  "$build"/models/*.v "${macros[@]}" "$netlist" "$root/tests/scan/scan_shift_tb.sv" \
  "+chains=$build/chains.txt" "$@" > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))

grep -E '^chain|^SCAN SHIFT' "$log"
grep -i error "$log" | head -5
if [ $status -eq 124 ]; then
  echo "scan_shift: FAIL, timed out after $seconds s (log $log)"
  exit 1
elif [ $status -ne 0 ]; then
  echo "scan_shift: FAIL, exit $status after $seconds s (log $log)"
  exit 1
elif ! grep -q '^SCAN SHIFT PASS' "$log"; then
  echo "scan_shift: FAIL, no SCAN SHIFT PASS in $log"
  exit 1
fi
echo "scan_shift: PASS in $seconds s"
