#!/usr/bin/env bash
# GCell usage of the flow's global route, read by laypnr from its own database
set -euo pipefail

usage() { echo "usage: $0 GRT_DB GRT_LOG OUT_TSV" >&2; exit 2; }
[ $# -eq 3 ] || usage
db=$1 log=$2 out=$3
layout_exe=${LAYOUT_EXE:-laypnr}
root=$(cd "$(dirname "$0")/.." && pwd)

test -s "$db" || { echo "gcell_usage: no database $db" >&2; exit 1; }
test -s "$log" || { echo "gcell_usage: no log $log" >&2; exit 1; }
mkdir -p "$(dirname "$out")"
rm -f "$out"

GRT_DB=$db GCELL_TSV=$out.dump "$layout_exe" -exit -no_init -threads 4 "$root/scripts/gcell_usage.tcl" \
  > "$out.log" 2>&1 || { tail -20 "$out.log"; exit 1; }
test -s "$out.dump" || { echo "gcell_usage: $layout_exe wrote no dump" >&2; exit 1; }

# The last overflow figure of the log is that of the database: GRT-9010 after the
# incremental routes, GRT-9038 after a full one.
last=$(grep -E 'GRT-9010\] [0-9]+ gcell edges exceed|GRT-9038\] Overflow: [0-9]+ tracks on' "$log" | tail -1 || true)
if [[ $last =~ GRT-9010\]\ ([0-9]+)\ gcell\ edges\ exceed\ the\ adjusted\ capacity\ by\ ([0-9]+)\ tracks ]]; then
  tracks=${BASH_REMATCH[2]} edges=${BASH_REMATCH[1]}
elif [[ $last =~ GRT-9038\]\ Overflow:\ ([0-9]+)\ tracks\ on\ ([0-9]+)\ gcell\ edges ]]; then
  tracks=${BASH_REMATCH[1]} edges=${BASH_REMATCH[2]}
else
  echo "gcell_usage: no overflow figure in $log" >&2
  exit 1
fi
{ printf 'log_overflow\t%s\t%s\t%s\n' "$tracks" "$edges" "$(basename "$log")"; cat "$out.dump"; } > "$out"
rm -f "$out.dump"
grep -h 'gcell_usage:' "$out.log"
