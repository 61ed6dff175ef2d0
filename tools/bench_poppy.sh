#!/bin/bash
# Runs the testbench's runs of design.json in Poppy, four-state.
# A run whose plusargs ask Verilator for a random start gets Poppy's random register start.
set -u
cd "$(dirname "$0")/.."

logs=${BENCH_BUILD:-build/tb}/poppy/logs
mkdir -p "$logs"
eval "$(python3 tests/bench_config.py shell)"

run_one() {
  local name="$1" args="$2" log="$logs/$1.log"
  local options=() begin end seed
  seed=$(echo "$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  case "$args" in
    *+verilator+rand+reset+2*) options+=(-initreg "random:${seed:-1}") ;;
  esac
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 900 poppy sim --timescale 1ns/1ps --top "$BENCH_TOP" "${options[@]}" \
    "${RTL_FILES[@]}" "${BENCH_FILES[@]}" $args "+period_ns=$PERIOD_NS" >"$log" 2>&1
  end=$(date +%s.%N)
  echo "$end - $begin" | bc >"$log.seconds"
}

selected=()
for index in "${!RUN_ARGS[@]}"; do
  name="${RUN_NAMES[$index]}"
  keep=1
  if [ $# -gt 0 ]; then
    keep=0
    for filter in "$@"; do
      case "$name" in *"$filter"*) keep=1 ;; esac
    done
  fi
  [ $keep -eq 1 ] && selected+=("$index")
done

for index in "${selected[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    sleep 0.1
  done
  run_one "${RUN_NAMES[$index]}" "${RUN_ARGS[$index]}" &
done
wait

passed=0
failed=0
echo "the second simulator (four-state):"
for index in "${selected[@]}"; do
  if python3 tests/bench_config.py verdict "$logs/${RUN_NAMES[$index]}.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
