#!/bin/bash
# Checks run on every landing, from a clean checkout
set -euo pipefail
cd "$(dirname "$0")/.."

failures=0
passes=0
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    echo "--- $name passed in $((SECONDS - start)) s"
    passes=$((passes + 1))
  else
    echo "--- $name FAILED in $((SECONDS - start)) s"
    failures=$((failures + 1))
  fi
}

mkdir -p build

# Free space under build/ first: a full layout and its checks take about 6.2 GB there (ci-14),
# and a disk that fills part way fails the later steps with write errors that hide the cause.
# CI_MIN_FREE_GB sets the floor; the run stops here when less is free.
min_free_gb=${CI_MIN_FREE_GB:-12}
free_kb=$(df -Pk build/ | awk 'NR == 2 { print $4 }')
case $free_kb in
  ''|*[!0-9]*) echo "CI: free space under build/ could not be read"; exit 1 ;;
esac
echo "CI: $((free_kb / 1048576)) GB free under build/, at least $min_free_gb GB needed"
if [ "$free_kb" -lt $((min_free_gb * 1048576)) ]; then
  echo "CI: too little free space under build/ for a layout at full size"
  exit 1
fi

# function: lock, design, bench, coverage, mutants
step function signoff run signoff/ripple_fpe.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# model self-test
step model python3 model/selftest.py

# proofs on the three mutants that the bench cannot catch, the four side by side
step proofs make -j4 --output-sync=target proofs

# die-level constraints of both modes loaded on a die of two engines, and failing cases
step die-sdc make check-die-sdc check-die-sdc-bad

# four-state reset check
step xcheck make xcheck
step reset-bench make reset-bench

# gate-level sweep of a core reset fall against pclk
step reset-sweep make reset-sweep

# synthesis and its equivalence with the RTL
step synthesis make synth
step equivalence make equiv

# layout at full size, as far as it goes
step layout make route

# routed layout gate, and equivalence of the routed netlist with the RTL
step route-gate make check-route
step route-equivalence make equiv-route

# scan shift through every chain of the routed netlist, and one capture against synthesis
step scan-shift make scan-shift SCAN_NETLIST=build/equiv_route/5_route.v
step scan-capture make scan-capture SCAN_NETLIST=build/equiv_route/5_route.v

# floorplan and scan targets on the placed and routed databases
step floorplan make check-floorplan

# spare clusters on the placed design, and the same check failing without one of them
step spares make check-spares-bad

# constraints and taps on the placed design
step early make early

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
