#!/bin/bash
# Lowered threshold bench on one RTL folder
# Usage: scripts/lowered_t/run.sh RTL_DIR [OUT_DIR [DESIGN_FILE [RULE]]]
# RULE is one (the mainline's single threshold for a peak, the default) or mixed (release 2.0's reads of T)
set -o pipefail

rtl=$1
out=${2:-build/lowered_t/$(echo "${rtl%/}" | tr '/.' '__')}
design=${3:-designs/cfr_top.json}
rule=${4:-one}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${LOWERED_T_THREADS:-4}
assertions=${LOWERED_T_ASSERT:-1}
bench=tests/benches/lowered_t_tb.sv
gate_model=scripts/checks/sg13g2_slgcp_1.v

fail() {
  echo "FAIL lowered-T bench on $rtl: $*"
  exit 1
}

[ -n "$rtl" ] || fail "usage: scripts/lowered_t/run.sh RTL_DIR [OUT_DIR [DESIGN_FILE [RULE]]]"
[ "$rule" = one ] || [ "$rule" = mixed ] || fail "RULE is one or mixed, not $rule"
[ -d "$rtl" ] || fail "no folder $rtl"
command -v verilator > /dev/null || fail "no verilator"
command -v python3 > /dev/null || fail "no python3"

# Take the top's file order from its design file, with the folder in place of rtl/
names=$(python3 -c 'import json, os, sys; print("\n".join(os.path.basename(f) for f in json.load(open(sys.argv[1]))["files"]))' \
  "$design") || fail "cannot read $design"
files=()
for name in $names; do
  [ -s "$rtl/$name" ] || fail "missing $rtl/$name"
  files+=("$rtl/$name")
done
models=("$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$gate_model")
for file in "${models[@]}" "$bench"; do
  [ -s "$file" ] || fail "missing $file"
done

# Build, with the RTL's own assertions unless LOWERED_T_ASSERT=0, so that a fault run shows what the bench alone sees
assert_flag=(--assert)
[ "$assertions" = 0 ] && assert_flag=(--no-assert)
mkdir -p "$out"
echo "lowered-T: building $rtl in Verilator with $threads threads"
start=$(date +%s)
verilator --binary --timing -j "$threads" --top-module lowered_t_tb -Mdir "$out/obj" --timescale 1ns/1ps \
  "${assert_flag[@]}" -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  "${models[@]}" "${files[@]}" "$bench" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "Verilator build failed, see $out/build.log"; }
echo "lowered-T: built in $(( $(date +%s) - start )) s"

# Run, with the clk period that sign-off adds
echo "lowered-T: threshold rule $rule"
start=$(date +%s)
timeout 600 "$out/obj/Vlowered_t_tb" +threshold_rule=$rule +period_ns=8.138 +verilator+quiet > "$out/run.log" 2>&1
status=$?
grep "rule\|offset\|search\|served\|in force\|compared\|BENCH\|%Error\|Assertion" "$out/run.log" | head -60
echo "lowered-T: ran in $(( $(date +%s) - start )) s, exit $status"
[ $status -eq 0 ] || fail "the simulation exited with $status, see $out/run.log"

# Judge the last line of the bench's own, since Verilator reports the $finish after it
last=$(grep -v "^- " "$out/run.log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || fail "the last line is not BENCH PASS, see $out/run.log"
grep -q "BENCH FAIL" "$out/run.log" && fail "BENCH FAIL in $out/run.log"
echo "lowered-T: $rtl PASS"
