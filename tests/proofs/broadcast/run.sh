#!/bin/bash
# Formal proof of the broadcast rule of fpe_pred's pair stream, and the mutants on which it must fail
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/proofs/broadcast
build=${PROOF_BUILD:-$root/build/proofs/broadcast}
rtl=$root/rtl
mkdir -p "$build"

units=""
for name in fpe_clock_gate fpe_ram_256x128 fpe_itof fpe_fmul fpe_fadd fpe_ftoi fpe_round_product; do
  units="$units $rtl/$name.sv"
done

# model of one case: the predictor as it is or with one change, cut for the proof
prepare() {
  local case=$1 change=$2
  local dir=$build/$case
  rm -rf "$dir"
  mkdir -p "$dir"
  if [ "$change" = none ]; then
    cp "$rtl/fpe_pred.sv" "$dir/fpe_pred.sv"
  else
    python3 "$here/mutate.py" "$change" "$rtl/fpe_pred.sv" "$dir/fpe_pred.sv" || return 1
  fi
  # Undefined values that the process translation leaves become free values in every cycle.
  local sources="$dir/fpe_pred.sv $units $here/pred_functional.sv $root/tests/proofs/strobe/blackboxes.sv"
  yosys -q -l "$dir/pred.log" -p "read_slang --keep-hierarchy $sources --top pred_functional;
    hierarchy -top pred_functional; proc; flatten -scopename; opt_expr; opt_clean; setundef -anyseq;
    write_json $dir/pred.json" > /dev/null || return 1
  python3 "$here/cut.py" "$dir/pred.json" "$dir/cut.json" > "$dir/cut.log" || { cat "$dir/cut.log"; return 1; }
  cp "$here/broadcast_proof.sv" "$dir/"
  sed "s/@RESET_CYCLES@/64/" "$here/broadcast_proof.sby" > "$dir/broadcast_proof.sby"
}

failed=0
summary=()

# one task of a case, against its expected verdict
run_task() {
  local case=$1 task=$2 expect=$3
  local dir=$build/$case
  local start=$SECONDS
  (cd "$dir" && timeout 3600 sby -f broadcast_proof.sby "$task" > "$task.out" 2>&1)
  local seconds=$((SECONDS - start))
  local verdict
  verdict=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$dir/$task.out" | tail -1 | cut -d'(' -f2)
  [ -n "$verdict" ] || verdict=NONE
  local where
  where=$(grep -m1 -oE 'failed (assertion|cover statement) .*' "$dir/$task.out" | sed 's/.* at //')
  local line="$case $task: $verdict in $seconds s${where:+ ($where)}"
  if { [ "$expect" = pass ] && [ "$verdict" = PASS ]; } || { [ "$expect" = fail ] && [ "$verdict" = FAIL ]; }; then
    summary+=("$line, as expected")
  else
    summary+=("$line, expected $expect")
    failed=1
  fi
  echo "${summary[-1]}"
}

start=$SECONDS
prepare design none || { echo "proof-broadcast: FAIL, no model of fpe_pred"; exit 1; }
cat "$build/design/cut.log"
run_task design prove pass
run_task design free pass
run_task design cover pass

prepare bc_every_cycle bc_every_cycle || { echo "proof-broadcast: FAIL, no model of the first mutant"; exit 1; }
run_task bc_every_cycle mutant fail

prepare slot_from_one slot_from_one || { echo "proof-broadcast: FAIL, no model of the second mutant"; exit 1; }
run_task slot_from_one mutant fail

echo
printf '%s\n' "${summary[@]}"
if [ $failed -ne 0 ]; then
  echo "proof-broadcast: FAIL after $((SECONDS - start)) s"
  exit 1
fi
echo "proof-broadcast: PASS in $((SECONDS - start)) s"
