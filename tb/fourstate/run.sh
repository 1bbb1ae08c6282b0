#!/bin/sh
# Four-state simulation of cfr_top in Icarus: no output is unknown once the resets have acted.
# Usage: tb/fourstate/run.sh [build folder] [extra vvp plusargs], from the project's root.
set -e
out=${1:-build/tb/fourstate}
[ $# -gt 0 ] && shift
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

echo "fourstate: compiling with Icarus into $out"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/cfr_top.json'))['files']))")
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s cfr_top_fourstate_tb -o "$out/cfr_top_fourstate.vvp" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tb/fourstate/sg13g2_slgcp_1.v $files tb/fourstate/cfr_top_fourstate_tb.sv

echo "fourstate: simulating"
vvp -n "$out/cfr_top_fourstate.vvp" "$@" | tee "$out/fourstate.log"

# Immediate assertions in the RTL may fire at time 0, before any flip-flop has seen an edge;
# any later one fails the run.
if grep -A1 "^ERROR" "$out/fourstate.log" | grep "Time:" | grep -v "Time: 0 " ; then
  echo "FOURSTATE FAIL: an RTL assertion fired after time 0"
  exit 1
fi
tail -n 2 "$out/fourstate.log" | grep -q "^FOURSTATE PASS$"
