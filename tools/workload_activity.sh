#!/bin/bash
# Activity of a netlist over one window of the workload run, in poppy
# WINDOW is idle or peak: the window is the workload run's FIGURE WINDOW_start_ns to
# WINDOW_end_ns, unless ACTIVITY_FROM_NS and ACTIVITY_TO_NS name another. NETLIST names the
# netlist, ACTIVITY_BUILD the build folder, SIM_THREADS the simulator's threads.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
name=${WINDOW:-}
netlist=${NETLIST:-$root/build/flow/results/asap7/ripple_fpe/base/6_final.v}
build=${ACTIVITY_BUILD:-$root/build/activity/$name}
threads=${SIM_THREADS:-4}

fail() {
  echo "${name:-workload}_activity: FAIL, $*"
  exit 1
}

case "$name" in
  idle|peak) ;;
  *) fail "WINDOW is '$name', not idle or peak" ;;
esac
saif=$build/$name.saif
window=$build/window.txt
mkdir -p "$build"
rm -f "$saif" "$window"
cd "$root"

[ -s "$netlist" ] || fail "no netlist $netlist"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
eval "$(python3 tests/bench_config.py shell)" || fail "design.json could not be read"

# The kit models only the RVT cells, so the LVT and SLVT names are run-time copies.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$build/models"
mkdir -p "$build/models"
for file in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  [ -f "$file" ] || fail "missing $file"
  for vt in R L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$build/models/$(basename "$file" .v)_$vt.v"
  done
done
sources=("$build"/models/*.v "$root"/models/fake*.sv "$netlist" "${BENCH_FILES[@]}")

# The kit's files set 1ns/10ps, which the netlist would inherit and which rounds the core
# clock's edges, so every file runs at the bench's 1ns/1ps.
simulate() {
  timeout 3600 poppy sim --threads "$threads" --build-threads "$threads" -nospecify --timescale-override 1ns/1ps \
    --top "$BENCH_TOP" --seed 1 "${sources[@]}" +test=workload "+period_ns=$PERIOD_NS" "$@"
}

# whole run, for the verdict and the window
full_log=$build/workload_netlist.log
start=$SECONDS
simulate > "$full_log" 2>&1
status=$?
[ $status -eq 0 ] || fail "the netlist workload run exited $status (log $full_log)"
[ "$(tail -n 1 "$full_log")" = "BENCH PASS" ] || fail "no BENCH PASS at the end of $full_log"

from_ns=$(awk -v key="${name}_start_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$full_log" | tail -1)
to_ns=$(awk -v key="${name}_end_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$full_log" | tail -1)
source="the workload run's FIGURE ${name}_start_ns and ${name}_end_ns"
if [ -n "${ACTIVITY_FROM_NS:-}${ACTIVITY_TO_NS:-}" ]; then
  from_ns=${ACTIVITY_FROM_NS:-}
  to_ns=${ACTIVITY_TO_NS:-}
  source="ACTIVITY_FROM_NS and ACTIVITY_TO_NS"
fi
[ -n "$from_ns" ] && [ -n "$to_ns" ] || fail "no $name window: the workload run prints no ${name}_start_ns and ${name}_end_ns"
python3 -c 'import sys; a, b = float(sys.argv[1]), float(sys.argv[2]); sys.exit(0 if 0 < a < b else 1)' \
  "$from_ns" "$to_ns" || fail "window $from_ns to $to_ns ns is empty"
from_ps=$(python3 -c 'import sys; print(round(float(sys.argv[1]) * 1000))' "$from_ns")
to_ps=$(python3 -c 'import sys; print(round(float(sys.argv[1]) * 1000))' "$to_ns")

# Second run for the activity, kept from the window's start, ending at its end. It must
# retrace the whole run's figures up to there.
# poppy exits 1 when -timeout ends a run, so its status lines tell that end from a failure.
log=$build/workload_activity.log
ended=$build/workload_activity.status
rm -f "$ended"
simulate --activity "$saif" --activity-scope "$BENCH_TOP.dut" --activity-from "$from_ps" -timeout "$to_ps" \
  --status "$ended" --status-ended > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))
# It stops at the last event before the given time, within a core cycle.
stopped_ps=$(awk '$1 == "timeout" {print $2}' "$ended" 2>/dev/null)
if [ -z "$stopped_ps" ] || [ $((to_ps - stopped_ps)) -lt 0 ] || [ $((to_ps - stopped_ps)) -gt 1000 ]; then
  fail "the activity run exited $status after $seconds s without reaching the window's end (log $log, status $(tr '\n' ' ' < "$ended" 2>/dev/null))"
fi
if grep -E 'BENCH FAIL|%Error|[Ee]rror:' "$log"; then
  fail "the activity run reported errors before the window's end (log $log)"
fi
[ -s "$saif" ] || fail "no activity file $saif"
grep '^FIGURE' "$log" > "$build/figures_activity.txt"
grep '^FIGURE' "$full_log" | head -n "$(wc -l < "$build/figures_activity.txt")" > "$build/figures_whole.txt"
cmp -s "$build/figures_whole.txt" "$build/figures_activity.txt" || fail "the activity run's figures differ from the whole run's"

bench=$(git -C "$root" rev-parse --short HEAD 2>/dev/null) || fail "the checkout's commit could not be read"
git -C "$root" diff --quiet HEAD -- tb tests/cases || bench="$bench with changes to the bench"

{
  echo "from_ns $from_ns"
  echo "to_ns $to_ns"
  echo "source $source"
  echo "netlist $netlist"
  echo "bench $bench"
  echo "seconds $seconds"
} > "$window"
echo "${name}_activity: window $from_ns to $to_ns ns from $source"
echo "${name}_activity: PASS in $seconds s, $saif"
