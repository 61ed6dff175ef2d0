#!/bin/bash
# Runs the directed reset bench (tests/resets/) in poppy, four-state: reset_bench.sh PIPES BUILD FILES...
set -u
pipes=$1
build=$2
shift 2
log=$build/run.log
mkdir -p "$build"

start=$SECONDS
timeout 1800 poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps --top reset_tb \
  -GPIPES="$pipes" --seed 1 "$@" > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))

grep '^FAIL' "$log" | head -40
grep '^part .*checks' "$log"
if [ $status -eq 0 ] && grep -q '^RESET BENCH PASS' "$log" && ! grep -q '^FAIL' "$log"; then
  echo "reset-bench: poppy, PIPES=$pipes: PASS in $seconds s"
  exit 0
fi
echo "reset-bench: poppy, PIPES=$pipes: FAIL, exit $status after $seconds s, log $log"
exit 1
