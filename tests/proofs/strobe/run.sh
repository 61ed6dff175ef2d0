#!/bin/bash
# Formal proof on mutant 103 (strobe and capture reset lost) and the runs that must fail
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/proofs/strobe
build=${PROOF_BUILD:-$root/build/proofs/strobe}
rtl=$root/rtl
mkdir -p "$build"

units=""
for name in fpe_clock_gate fpe_ram_256x128 fpe_itof fpe_fmul fpe_fadd fpe_ftoi fpe_round_product; do
  units="$units $rtl/$name.sv"
done

# model of one case: the mutant copy, the pair, its cut and the proof's files
prepare() {
  local case=$1 change=$2 reset_cycles=$3
  local dir=$build/$case
  rm -rf "$dir"
  mkdir -p "$dir"
  python3 "$here/mutate.py" "$change" "$rtl/fpe_pred.sv" "$dir/fpe_pred_mutant.sv" || return 1
  # shellcheck disable=SC2086
  # The process translation leaves undefined inputs on some of its multiplexers. They are set to 0 in
  # both copies, so that each copy resolves these don't-care values the same way.
  local sources="$rtl/fpe_pred.sv $dir/fpe_pred_mutant.sv $units $here/pred_pair.sv $here/blackboxes.sv"
  yosys -q -l "$dir/pair.log" -p "read_slang --keep-hierarchy $sources --top pred_pair; hierarchy -top pred_pair;
    proc; flatten -scopename; opt_expr; opt_clean; setundef -zero; write_json $dir/pair.json" > /dev/null || return 1
  python3 "$here/cut.py" "$dir/pair.json" "$dir/cut.json" > "$dir/cut.log" || { cat "$dir/cut.log"; return 1; }
  cp "$here/pred_proof.sv" "$dir/"
  sed "s/@RESET_CYCLES@/$reset_cycles/" "$here/pred_proof.sby" > "$dir/pred_proof.sby"
}

failed=0
summary=()

# One task of a case, against its expected verdict: pass, fail with a counterexample, or unproved
# (a counterexample or a failed induction step)
run_task() {
  local case=$1 task=$2 expect=$3
  local dir=$build/$case
  local start=$SECONDS
  (cd "$dir" && timeout 3600 sby -f pred_proof.sby "$task" > "$task.out" 2>&1)
  local seconds=$((SECONDS - start))
  local verdict
  verdict=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$dir/$task.out" | tail -1 | cut -d'(' -f2)
  [ -n "$verdict" ] || verdict=NONE
  local where
  where=$(grep -m1 -oE 'failed (assertion|cover statement) .*' "$dir/$task.out" | sed 's/.* at //')
  local line="$case $task: $verdict in $seconds s${where:+ ($where)}"
  if { [ "$expect" = pass ] && [ "$verdict" = PASS ]; } || { [ "$expect" = fail ] && [ "$verdict" = FAIL ]; } ||
     { [ "$expect" = unproved ] && { [ "$verdict" = FAIL ] || [ "$verdict" = UNKNOWN ]; }; }; then
    summary+=("$line, as expected")
  else
    summary+=("$line, expected $expect")
    failed=1
  fi
  echo "${summary[-1]}"
}

# consumers of the broadcast particle in the whole design, and on copies that break the rule
consumers() {
  local dir=$build/consumers
  rm -rf "$dir"
  mkdir -p "$dir"
  local files
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
  # Each copy must fail with its own problem on the head position registers of both pipelines.
  local -A expected=(
    [head_on_clk]="head_x is not on a clock gate"
    [slot_only]="head_x is on a gate whose enable does not imply pair_valid"
    [valid_or_slot]="head_x is on a gate whose enable does not imply pair_valid"
  )
  for variant in design head_on_clk slot_only valid_or_slot; do
    local pipe=$rtl/fpe_pipe.sv
    if [ "$variant" != design ]; then
      pipe=$dir/fpe_pipe_$variant.sv
      python3 "$here/spoil.py" "$variant" "$rtl/fpe_pipe.sv" "$pipe" || return 1
    fi
    local sources=""
    for file in $files; do
      if [ "$file" = rtl/fpe_pipe.sv ]; then
        sources="$sources $pipe"
      else
        sources="$sources $root/$file"
      fi
    done
    yosys -q -p "read_slang --keep-hierarchy $sources $here/blackboxes.sv --top ripple_fpe; hierarchy -top ripple_fpe;
      proc; flatten; opt_clean; write_json $dir/$variant.json" > /dev/null || return 1
    python3 "$here/consumers.py" "$dir/$variant.json" > "$dir/$variant.log"
    local status=$?
    tail -1 "$dir/$variant.log"
    local good=0
    if [ "$variant" = design ]; then
      [ $status -eq 0 ] && grep -q ', problems 0$' "$dir/$variant.log" && good=1
    else
      [ $status -eq 1 ] && [ "$(grep -c "${expected[$variant]}" "$dir/$variant.log")" -eq 2 ] && good=1
    fi
    if [ $good -ne 1 ]; then
      summary+=("consumers, $variant: unexpected result (log $dir/$variant.log)")
      failed=1
    else
      summary+=("consumers, $variant: $(tail -1 "$dir/$variant.log" | sed 's/.*: //'), as expected")
    fi
  done
}

start=$SECONDS
prepare mutant strobe_reset 64 || { echo "proof-strobe: FAIL, no model of the strobe reset mutant"; exit 1; }
cat "$build/mutant/cut.log"
run_task mutant control pass
run_task mutant data pass
run_task mutant cover pass

prepare read_now read_now_reset 64 || { echo "proof-strobe: FAIL, no model of the read_now mutant"; exit 1; }
run_task read_now control fail
run_task read_now ports fail

prepare short_reset strobe_reset 20 || { echo "proof-strobe: FAIL, no model of the short reset"; exit 1; }
run_task short_reset control fail
run_task short_reset ports fail

prepare position_tap position_tap 64 || { echo "proof-strobe: FAIL, no model of the moved position tap"; exit 1; }
run_task position_tap data unproved
run_task position_tap ports fail

consumers || { summary+=("consumers: the check did not run"); failed=1; }

echo
printf '%s\n' "${summary[@]}"
if [ $failed -ne 0 ]; then
  echo "proof-strobe: FAIL after $((SECONDS - start)) s"
  exit 1
fi
echo "proof-strobe: PASS in $((SECONDS - start)) s"
