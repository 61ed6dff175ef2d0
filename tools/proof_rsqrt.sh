#!/bin/bash
# Runs every r2 word through fpe_rsqrt and its mutant copy in poppy (tests/proofs/rsqrt)
# usage: proof_rsqrt.sh equal|differ BIT, where BIT is the loop bit of the count that the copy inverts
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
here=$root/tests/proofs/rsqrt
expect=$1
bit=$2
build=${PROOF_BUILD:-$root/build/proofs/rsqrt}/bit$bit
name="proof-rsqrt, bit $bit"
mkdir -p "$build"

"$here/mutate.sh" "$bit" "$build" || { echo "$name: FAIL, no mutant copy"; exit 1; }

rtl=$root/rtl
start=$SECONDS
if ! timeout 600 poppy verilate --cc --exe --build -O3 -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module rsqrt_pair -Mdir "$build/obj" -o sweep -CFLAGS -O2 \
    "$rtl/fpe_rsqrt.sv" "$rtl/fpe_fadd.sv" "$rtl/fpe_fmul.sv" "$rtl/fpe_fsquare.sv" \
    "$rtl/fpe_round_product.sv" "$rtl/fpe_seed_rom.sv" "$rtl/fpe_delay.sv" \
    "$build/fpe_rsqrt_mutant.sv" "$build/fpe_fadd_mutant.sv" \
    "$here/rsqrt_pair.sv" "$here/sweep.cpp" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "$name: FAIL, the harness did not build"
  exit 1
fi
built=$((SECONDS - start))

# four processes, a quarter of the 2^31 words each
parts=4
words=$((1 << 31))
quarter=$((words / parts))
pids=()
for part in $(seq 0 $((parts - 1))); do
  timeout 3600 "$build/obj/sweep" $((part * quarter)) $quarter "$build/samples$part.txt" \
    > "$build/part$part.log" 2>&1 &
  pids+=($!)
done
failed=0
for part in $(seq 0 $((parts - 1))); do
  wait "${pids[$part]}" || { echo "$name: part $part ended with exit $?"; failed=1; }
done
seconds=$((SECONDS - start - built))

compared=0
differences=0
for part in $(seq 0 $((parts - 1))); do
  line=$(grep -E '^words [0-9]+ differences [0-9]+$' "$build/part$part.log" | tail -1)
  if [ -z "$line" ]; then
    echo "$name: no result line in $build/part$part.log"
    failed=1
    continue
  fi
  compared=$((compared + $(echo "$line" | cut -d' ' -f2)))
  differences=$((differences + $(echo "$line" | cut -d' ' -f4)))
done
grep -h '^difference' "$build"/part*.log | head -8
python3 "$here/check_samples.py" "$build"/samples*.txt || failed=1

echo "$name: $compared words, $differences differ, built in $built s, swept in $seconds s"
if [ $failed -ne 0 ] || [ $compared -ne $words ]; then
  echo "$name: FAIL, the sweep did not cover every word"
  exit 1
fi
case "$expect" in
  equal) [ $differences -eq 0 ] || { echo "$name: FAIL, the mutant changes y1"; exit 1; } ;;
  differ) [ $differences -gt 0 ] || { echo "$name: FAIL, no difference found in a mutant that must show one"; exit 1; } ;;
  *) echo "$name: FAIL, expectation '$expect' is neither equal nor differ"; exit 1 ;;
esac
echo "$name: PASS, $expect as expected"
