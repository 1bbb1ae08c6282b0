#!/bin/bash
# Threshold apply bench on one RTL folder
# Usage: scripts/thresh_apply/run.sh RTL_DIR OUT_DIR LEVEL (cfr_stage or cfr_top)
set -o pipefail

rtl=$1
out=$2
level=$3
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${THRESH_APPLY_THREADS:-4}
gate_model=scripts/checks/sg13g2_slgcp_1.v
header=tests/benches/thresh_apply_common.svh

fail() {
  echo "FAIL thresh-apply bench ($level) on $rtl: $*"
  exit 1
}

[ -n "$rtl" ] && [ -n "$out" ] && [ -n "$level" ] || fail "usage: scripts/thresh_apply/run.sh RTL_DIR OUT_DIR LEVEL"
case "$level" in
  cfr_stage) top=thresh_apply_stage_tb ;;
  cfr_top) top=thresh_apply_top_tb ;;
  *) fail "LEVEL is cfr_stage or cfr_top, not $level" ;;
esac
bench=tests/benches/$top.sv
design=designs/$level.json
[ -d "$rtl" ] || fail "no folder $rtl"
command -v verilator > /dev/null || fail "no verilator"
command -v python3 > /dev/null || fail "no python3"
[ -s "$design" ] || fail "missing $design"

# Take the level's file order from its design file, with the folder in place of rtl/
names=$(python3 -c 'import json, os, sys; print("\n".join(os.path.basename(f) for f in json.load(open(sys.argv[1]))["files"]))' \
  "$design") || fail "cannot read $design"
files=()
for name in $names; do
  [ -s "$rtl/$name" ] || fail "missing $rtl/$name"
  files+=("$rtl/$name")
done
models=("$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$gate_model")
for file in "${models[@]}" "$bench" "$header"; do
  [ -s "$file" ] || fail "missing $file"
done

# Build with the RTL's own assertions
rm -rf "$out"
mkdir -p "$out"
echo "thresh-apply: building $top on $rtl in Verilator with $threads threads"
start=$(date +%s)
verilator --binary --timing -j "$threads" --top-module "$top" -Mdir "$out/obj" --timescale 1ns/1ps \
  -Itests/benches --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  "${models[@]}" "${files[@]}" "$bench" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "Verilator build failed, see $out/build.log"; }
echo "thresh-apply: built in $(( $(date +%s) - start )) s"

# Run, with the clk period that sign-off adds
start=$(date +%s)
timeout 300 "$out/obj/V$top" +period_ns=8.138 +verilator+quiet > "$out/run.log" 2>&1
status=$?
grep "busy search: with\|every swept\|granted train\|compared\|BENCH\|%Error\|Assertion" "$out/run.log" | head -60
echo "thresh-apply: ran in $(( $(date +%s) - start )) s, exit $status"
[ $status -eq 0 ] || fail "the simulation exited with $status, see $out/run.log"

# Judge the bench's own last line, since Verilator reports the $finish after it
last=$(grep -v "^- " "$out/run.log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || fail "the last line is not BENCH PASS, see $out/run.log"
grep -q "BENCH FAIL" "$out/run.log" && fail "BENCH FAIL in $out/run.log"
echo "thresh-apply: $level on $rtl PASS"
