#!/bin/bash
# Scan shift simulation of one level
# Usage: scripts/checks/scan_shift.sh LEVEL OUT_DIR NETLIST... (the partition's netlist first at the top)
set -o pipefail

level=$1
out=$2
shift 2
netlists=("$@")
here=$(cd "$(dirname "$0")" && pwd)
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${CHECK_CELLS:-build/checks/cells/sg13g2_cells.v}
threads=${CHECK_THREADS:-4}

fail() {
  echo "FAIL scan shift $level: $*"
  exit 1
}

[ -n "$level" ] && [ -n "$out" ] && [ ${#netlists[@]} -gt 0 ] || fail "usage: scan_shift.sh LEVEL OUT_DIR NETLIST..."
for file in "$cells" "${netlists[@]}" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"; do
  [ -s "$file" ] || fail "missing $file"
done
command -v verilator > /dev/null || fail "no verilator"
mkdir -p "$out"

# Trace the chains and compare them with the flow's record
reports=(--flow-report cfr_stage=build/flow/cfr_stage/reports/scan_chains.txt)
[ "$level" = cfr_top ] && reports+=(--flow-report cfr_top=build/flow/cfr_top/reports/scan_chains.txt)
netlist_args=()
for file in "${netlists[@]}"; do netlist_args+=(--netlist "$file"); done
python3 "$here/scan_chains.py" --top "$level" "${netlist_args[@]}" \
  --cells "$cells" --cells "$here/sg13g2_slgcp_1.v" \
  --macros "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" --macros "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "${reports[@]}" \
  --include "$out/scan_shift_chains.svh" --report "$out/chains.txt" 2>&1 | tee "$out/chains.log"
[ $? -eq 0 ] || fail "chain tracing failed"

# Build the testbench with the netlists and the cell models
define=()
[ "$level" = cfr_top ] && define=(-DTOP_LEVEL)
echo "scan shift: building $level in Verilator with $threads threads"
start=$(date +%s)
verilator --binary --timing -j "$threads" --top-module scan_shift_tb -Mdir "$out/obj" -I"$out" \
  -DFUNCTIONAL "${define[@]}" --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  "$cells" "$here/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "${netlists[@]}" "$here/scan_shift_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "Verilator build failed, see $out/build.log"; }
echo "scan shift: built in $(( $(date +%s) - start )) s"

# Shift from a random start state
"$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+${CHECK_SEED:-1} +seed=${CHECK_SEED:-1} \
  2>&1 | tee "$out/shift.log"
grep -q "^SCAN SHIFT PASS$" "$out/shift.log" || fail "see $out/shift.log"
echo "scan shift: $level PASS"
