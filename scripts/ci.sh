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

# function: lock, design, bench, coverage, mutants
step function signoff run signoff/ripple_fpe.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# model self-test
step model python3 model/selftest.py

# proofs on the three mutants that the bench cannot catch, the four side by side
step proofs make -j4 --output-sync=target proofs

# the ECO stage's SPEF check on its fixtures, passing and failing cases
step eco-spef make eco-spef-test

# die-level constraints of both modes loaded on a die of two engines, and failing cases
step die-sdc make check-die-sdc check-die-sdc-bad

# four-state reset check
step xcheck make xcheck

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
