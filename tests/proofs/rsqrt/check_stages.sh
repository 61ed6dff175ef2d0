#!/bin/bash
# Stage structure of fpe_rsqrt, on the RTL and on a copy whose refinement reads the seed of stage 0
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/proofs/rsqrt
build=${PROOF_BUILD:-$root/build/proofs/rsqrt}/stages
rtl=$root/rtl
mkdir -p "$build"

units=""
for name in fpe_fadd fpe_fmul fpe_fsquare fpe_round_product fpe_seed_rom fpe_delay; do
  units="$units $rtl/$name.sv"
done

# The skip makes u_refine take y0 straight from stage 0, which a gap in the pairs would break.
python3 - "$rtl/fpe_rsqrt.sv" "$build/fpe_rsqrt_skip.sv" <<'PY' || { echo "check-stages: FAIL, no spoiled copy"; exit 1; }
import sys
text = open(sys.argv[1]).read()
if text.count("({1'b0, y0_late})") != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(text.replace("({1'b0, y0_late})", "({1'b0, y0})"))
PY

failed=0
for variant in design skip; do
  source=$rtl/fpe_rsqrt.sv
  [ $variant = skip ] && source=$build/fpe_rsqrt_skip.sv
  if ! yosys -q -p "read_slang $source $units --top fpe_rsqrt; proc; flatten; memory; opt_clean;
      write_json $build/$variant.json" > "$build/$variant.yosys.log" 2>&1; then
    echo "check-stages: FAIL, the $variant netlist was not read"
    exit 1
  fi
  python3 "$here/stages.py" "$build/$variant.json" --top fpe_rsqrt --outputs y1 > "$build/$variant.log"
  status=$?
  echo "$variant: $(tail -1 "$build/$variant.log")"
  if { [ $variant = design ] && [ $status -ne 0 ]; } || { [ $variant = skip ] && [ $status -eq 0 ]; }; then
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "check-stages: FAIL"
  exit 1
fi
echo "check-stages: PASS, each stage reads only the stage before it, and the skip is caught"
