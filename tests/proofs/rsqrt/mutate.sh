#!/bin/bash
# Copies fpe_fadd and fpe_rsqrt into OUT with the loop bit BIT of the adder's leading-zero count inverted
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
bit=$1
out=$2
mkdir -p "$out"

# Each edit must match exactly one line, or the copy is not the mutant we mean.
edit() {
  local source=$1 target=$2 pattern=$3 replacement=$4
  local count
  count=$(grep -c -- "$pattern" "$source" || true)
  if [ "$count" != 1 ]; then
    echo "mutate: '$pattern' matches $count lines of $source, not 1" >&2
    exit 1
  fi
  sed -i "s/$pattern/$replacement/" "$target"
}

cp "$root/rtl/fpe_fadd.sv" "$out/fpe_fadd_mutant.sv"
edit "$root/rtl/fpe_fadd.sv" "$out/fpe_fadd_mutant.sv" '^module fpe_fadd ($' 'module fpe_fadd_mutant ('
edit "$root/rtl/fpe_fadd.sv" "$out/fpe_fadd_mutant.sv" '^      if (total\[i\])$' "      if (total[i] ^ (i == $bit))"

cp "$root/rtl/fpe_rsqrt.sv" "$out/fpe_rsqrt_mutant.sv"
edit "$root/rtl/fpe_rsqrt.sv" "$out/fpe_rsqrt_mutant.sv" '^module fpe_rsqrt ($' 'module fpe_rsqrt_mutant ('
edit "$root/rtl/fpe_rsqrt.sv" "$out/fpe_rsqrt_mutant.sv" '^  fpe_fadd u_correction ($' '  fpe_fadd_mutant u_correction ('

diff "$root/rtl/fpe_fadd.sv" "$out/fpe_fadd_mutant.sv" > "$out/mutation.diff" || true
diff "$root/rtl/fpe_rsqrt.sv" "$out/fpe_rsqrt_mutant.sv" >> "$out/mutation.diff" || true
