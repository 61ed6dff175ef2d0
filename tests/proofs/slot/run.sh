#!/bin/bash
# Formal proof on mutant 103 of the 1.1 draw (pair_slot bit 2 held inverted), the memory models' contract,
# and the runs that must fail
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/proofs/slot
build=${PROOF_BUILD:-$root/build/proofs/slot}
rtl=$root/rtl
mkdir -p "$build"

files=""
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json"); do
  files="$files $root/$file"
done

failed=0
summary=()

# One line of the summary, against its expected verdict: pass, or fail with a counterexample
judge() {
  local line=$1 verdict=$2 expect=$3
  if { [ "$expect" = pass ] && [ "$verdict" = PASS ]; } || { [ "$expect" = fail ] && [ "$verdict" = FAIL ]; }; then
    summary+=("$line, as expected")
  else
    summary+=("$line, expected $expect")
    failed=1
  fi
  echo "${summary[-1]}"
}

sby_verdict() {
  local verdict
  verdict=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$1" | tail -1 | cut -d'(' -f2)
  echo "${verdict:-NONE}"
}

# The first failed assertion of a run, with its step where the base case gives one, or the
# steps at which its covers were reached
sby_where() {
  local where
  where=$(grep -m1 -oE 'failed assertion .* step [0-9]+' "$1" || grep -m1 -oE 'failed assertion .*' "$1")
  if [ -n "$where" ]; then
    where=${where##* at }
    # The base case names no step when it fails in its first.
    if [[ $where != *step* ]] && grep -q 'returned FAIL for basecase' "$1"; then
      where="$where step 0"
    fi
    echo "$where"
    return
  fi
  grep -oE 'reached cover statement .*' "$1" | sed -E 's/.* step ([0-9]+)$/\1/; t; s/.*/0/' |
    sort -n | paste -sd, | sed -E 's/^(.+)$/covers reached at steps \1/'
}

# The engine and a mutant copy on the same inputs, macros cut and the mutant tied to the original
prepare() {
  local case=$1 change=$2
  local dir=$build/$case
  rm -rf "$dir"
  mkdir -p "$dir"
  python3 "$here/mutate.py" "$change" "$rtl" "$dir" || return 1
  local sources="$files $dir/fpe_pred_mutant.sv $dir/ripple_fpe_mutant.sv $here/slot_pair.sv"
  sources="$sources $root/tests/proofs/strobe/blackboxes.sv"
  yosys -q -l "$dir/pair.log" -p "read_slang --keep-hierarchy $sources --top slot_pair; hierarchy -top slot_pair;
    proc; memory; flatten -scopename; opt_clean; write_json $dir/pair.json" > /dev/null || return 1
  python3 "$here/tie.py" "$dir/pair.json" "$dir/tied.json" --clock clk --clock pclk --loose u_pred.pair_slot \
    --probe u_pred.pair_valid --names "$dir/names.txt" > "$dir/tie.log" || { cat "$dir/tie.log"; return 1; }
  # Undefined values become free values in every cycle only after the merge, so that logic which
  # both copies share resolves them alike.
  yosys -q -l "$dir/merge.log" -p "read_json $dir/tied.json; opt_merge; opt_clean; setundef -anyseq;
    write_json $dir/cut.json" > /dev/null || return 1
  python3 "$here/report.py" merged "$dir/cut.json" "$dir/names.txt" > "$dir/merged.log" || return 1
  cp "$here/slot_proof.sv" "$dir/"
  sed "s/@TIES@/$(grep -c '^tie_equal' "$dir/names.txt")/" "$here/slot_proof.sby" > "$dir/slot_proof.sby"
}

run_task() {
  local case=$1 task=$2 expect=$3
  local dir=$build/$case
  local start=$SECONDS
  (cd "$dir" && timeout 1800 sby -f slot_proof.sby "$task" > "$task.out" 2>&1)
  local verdict
  verdict=$(sby_verdict "$dir/$task.out")
  local where
  where=$(sby_where "$dir/$task.out")
  local broken=""
  if [ "$verdict" = FAIL ] && [ -f "$dir/slot_proof_$task/engine_0/trace.vcd" ]; then
    broken=$(python3 "$here/report.py" trace "$dir/slot_proof_$task/engine_0/trace.vcd" "$dir/names.txt" |
      sed 's/^trace: //')
  fi
  judge "$case $task: $verdict in $((SECONDS - start)) s${where:+ ($where)}${broken:+; $broken}" "$verdict" "$expect"
}

# One case of a memory model's contract: the enables given, the other pins free in each copy
contract() {
  local model=$1 address=$2 data=$3 parameters=$4 expect=$5 source=${6:-$root/models}
  local case
  case=$model$(echo "$parameters" | sed -e 's/-G/_/g' -e 's/[ =]//g' | tr 'A-Z' 'a-z')
  [ "$source" = "$root/models" ] || case=spoiled_$case
  local dir=$build/contract/$case
  rm -rf "$dir"
  mkdir -p "$dir"
  local start=$SECONDS
  local top=sram_pair defines="-DMODEL=$model -DADDRESS=$address -DDATA=$data"
  if [ "$model" = fakeregfile_64x64 ]; then
    top=regfile_pair
    defines=""
  fi
  local read="read_slang --keep-hierarchy $defines $source/$model.sv $here/contract_pair.sv --top $top $parameters"
  yosys -q -l "$dir/pair.log" -p "$read; hierarchy -top $top; proc; memory; flatten -scopename; opt_clean;
    write_json $dir/pair.json" > /dev/null &&
  python3 "$here/tie.py" "$dir/pair.json" "$dir/tied.json" --top $top --clock clk --names "$dir/names.txt" \
    > "$dir/tie.log" &&
  yosys -q -p "read_json $dir/tied.json; opt_merge; opt_clean; setundef -anyseq; write_json $dir/cut.json" \
    > /dev/null || { summary+=("contract $case: no model"); failed=1; return; }
  cp "$here/contract_proof.sv" "$dir/"
  sed -e "s/@TIES@/$(grep -c '^tie_equal' "$dir/names.txt")/" -e "s/@DEFINES@/$defines/" \
    "$here/contract.sby" > "$dir/contract.sby"
  (cd "$dir" && timeout 1800 sby -f contract.sby > sby.out 2>&1)
  local verdict
  verdict=$(sby_verdict "$dir/sby.out")
  local where
  where=$(sby_where "$dir/sby.out")
  local broken=""
  if [ "$verdict" = FAIL ] && [ -f "$dir/contract/engine_0/trace.vcd" ]; then
    broken=$(python3 "$here/report.py" trace "$dir/contract/engine_0/trace.vcd" "$dir/names.txt" | sed 's/^trace: //')
  fi
  judge "contract $case: $verdict in $((SECONDS - start)) s${where:+ ($where)}${broken:+; $broken}" "$verdict" "$expect"
}

start=$SECONDS
prepare mutant hold_bit2 || { echo "proof-slot: FAIL, no model of mutant 103"; exit 1; }
cat "$build/mutant/tie.log" "$build/mutant/merged.log"
run_task mutant prove pass
run_task mutant cover pass
run_task mutant reset pass
run_task mutant address fail

prepare count count_bit2 || { echo "proof-slot: FAIL, no model of the counting mutant"; exit 1; }
cat "$build/count/merged.log"
run_task count prove fail
run_task count ports fail

for enabled in 0 1; do
  contract fakeram_256x128 8 128 "-GENABLED=$enabled" pass
  contract fakeram7_64x256 6 256 "-GENABLED=$enabled" pass
  contract fakeram_256x64 8 64 "-GENABLED=$enabled" pass
done
for read in 0 1; do
  for write in 0 1; do
    contract fakeregfile_64x64 6 64 "-GREAD_ENABLED=$read -GWRITE_ENABLED=$write" pass
  done
done

# the i-data model spoiled to read at every edge
mkdir -p "$build/contract/spoiled"
if python3 "$here/mutate.py" read_every_cycle "$root/models" "$build/contract/spoiled"; then
  contract fakeram7_64x256 6 256 "-GENABLED=0" fail "$build/contract/spoiled"
else
  summary+=("contract, spoiled model: not written")
  failed=1
fi

echo
printf '%s\n' "${summary[@]}"
if [ $failed -ne 0 ]; then
  echo "proof-slot: FAIL after $((SECONDS - start)) s"
  exit 1
fi
echo "proof-slot: PASS in $((SECONDS - start)) s"
