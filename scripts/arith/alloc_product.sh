#!/bin/bash
# Allocator product bench
# Usage: scripts/arith/alloc_product.sh [--fault PATCH [--expect mismatch|coverage]] RTL_DIR RELEASE_ROOT OUT_DIR
set -o pipefail

fault=
expect=mismatch
while [ "${1#--}" != "$1" ]; do
  case $1 in
    --fault) fault=$2 ;;
    --expect) expect=$2 ;;
    *) echo "ALLOC PRODUCT FAIL: unknown option $1"; exit 1 ;;
  esac
  shift 2
done
rtl=$1
release_root=$2
out=$3
threads=${ALLOC_PRODUCT_THREADS:-4}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=tests/benches/alloc_product_tb.sv
gate_model=scripts/checks/sg13g2_slgcp_1.v
modules="cfr_clock_gate cfr_mult cfr_sram_sp512x32 cfr_allocator"

fail() {
  echo "ALLOC PRODUCT FAIL${fault:+ fault $fault}: $*"
  exit 1
}

[ -n "$rtl" ] && [ -n "$release_root" ] && [ -n "$out" ] \
  || fail "usage: scripts/arith/alloc_product.sh [--fault PATCH [--expect mismatch|coverage]] RTL_DIR RELEASE_ROOT OUT_DIR"
[ "$expect" = mismatch ] || [ "$expect" = coverage ] || fail "--expect takes mismatch or coverage, not $expect"
[ -d "$rtl" ] || fail "no folder $rtl"
[ -d "$release_root/rtl" ] || fail "no folder $release_root/rtl; run make release-src"
command -v verilator > /dev/null || fail "no verilator"
command -v python3 > /dev/null || fail "no python3"
rm -rf "$out"
mkdir -p "$out"

# Apply the fault to a copy of the RTL and the bench
if [ -n "$fault" ]; then
  [ -s "$fault" ] || fail "missing $fault"
  [ -s "$bench" ] || fail "missing $bench"
  command -v patch > /dev/null || fail "no patch"
  mkdir -p "$out/copy/rtl" "$out/copy/tests/benches"
  cp "$rtl"/*.sv "$out/copy/rtl/" || fail "cannot copy $rtl"
  cp "$bench" "$out/copy/$bench" || fail "cannot copy $bench"
  patch -p1 -d "$out/copy" --no-backup-if-mismatch < "$fault" > "$out/patch.log" 2>&1 \
    || { cat "$out/patch.log"; fail "the patch does not apply to $rtl"; }
  echo "alloc product: fault $(head -n 1 "$fault")"
  rtl=$out/copy/rtl
  bench=$out/copy/$bench
fi

# Rename release 2.0's allocator and the modules below it
files=()
for name in $modules; do
  [ -s "$release_root/rtl/$name.sv" ] || fail "missing $release_root/rtl/$name.sv"
  [ -s "$rtl/$name.sv" ] || fail "missing $rtl/$name.sv"
  files+=("\"rtl/$name.sv\"")
done
echo "{\"files\": [$(IFS=,; echo "${files[*]}")]}" > "$out/release.json"
python3 scripts/sidebyside/rename.py --design "$out/release.json" --root "$release_root" \
  --against designs/cfr_stage.json --prefix r20_ --out "$out/release" || fail "renaming release 2.0's modules failed"

mainline=()
released=()
for name in $modules; do
  mainline+=("$rtl/$name.sv")
  released+=("$out/release/$name.sv")
done
models=("$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$gate_model")
for file in "${models[@]}" "$bench"; do
  [ -s "$file" ] || fail "missing $file"
done

# Build with the RTL's own assertions, except on a fault, where only the bench's comparisons may decide
assert_flag=(--assert)
[ -n "$fault" ] && assert_flag=(--no-assert)
echo "alloc product: building $rtl against $release_root/rtl with $threads threads"
start=$(date +%s)
verilator --binary --timing -j "$threads" --top-module alloc_product_tb -Mdir "$out/obj" \
  "${assert_flag[@]}" -DFUNCTIONAL --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-ZERODLY \
  --MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  "${models[@]}" "${mainline[@]}" "${released[@]}" "$bench" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "Verilator build failed, see $out/build.log"; }
echo "alloc product: built in $(( $(date +%s) - start )) s"

# Run with a random start state, which the reset must clear in both designs
start=$(date +%s)
timeout 300 "$out/obj/Valloc_product_tb" +verilator+rand+reset+2 +verilator+seed+1 +seed=1 > "$out/run.log" 2>&1
status=$?
grep "^alloc product\|^ALLOC PRODUCT\|%Error\|Assertion" "$out/run.log" | head -40
echo "alloc product: ran in $(( $(date +%s) - start )) s, exit $status"
[ $status -eq 124 ] && fail "the simulation ran past 300 s"

# Judge a fault run: the bench must have reported a mismatch, or for a fault of the bench, missing coverage
if [ -n "$fault" ]; then
  grep -q "^ALLOC PRODUCT PASS" "$out/run.log" && fail "the bench passed with the fault"
  pattern="^ALLOC PRODUCT FAIL edge [0-9]*: .*mismatch"
  [ "$expect" = coverage ] && pattern="^ALLOC PRODUCT FAIL edge [0-9]*: coverage: "
  grep -q "$pattern" "$out/run.log" || fail "the bench reported no $expect failure (exit $status), see $out/run.log"
  echo "alloc product: $(basename "$fault") caught (the bench failed as it must)"
  exit 0
fi

# Judge the last line of the bench's own, since Verilator reports the $finish after it
[ $status -eq 0 ] || fail "the simulation exited with $status, see $out/run.log"
grep -q "^ALLOC PRODUCT FAIL\|%Error\|Assertion failed" "$out/run.log" && fail "failures in $out/run.log"
last=$(grep -v "^- " "$out/run.log" | tail -n 1)
[[ "$last" =~ ^ALLOC\ PRODUCT\ PASS:\ [0-9]+\ taps,\ 6561\ corner\ combinations$ ]] \
  || fail "the last line is not a PASS line with 6561 corner combinations, see $out/run.log"
echo "alloc product: $rtl PASS"
