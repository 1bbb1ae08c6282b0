#!/bin/bash
# Partition port budgets in all four placements
# Usage: scripts/checks/port_budgets.sh OUT_DIR EXPORT_DIR [STAGE_SDC]
set -o pipefail

out=$1
export_dir=$2
stage_sdc=${3:-sdc/cfr_stage.sdc}
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL port budgets: $*"
  exit 1
}

[ -n "$out" ] && [ -n "$export_dir" ] || fail "usage: port_budgets.sh OUT_DIR EXPORT_DIR [STAGE_SDC]"
command -v sta > /dev/null || fail "no sta"
command -v python3 > /dev/null || fail "no python3"
for file in "$stage_sdc" sdc/cfr_top.sdc; do
  [ -s "$file" ] || fail "missing $file"
done
for file in cfr_stage.v cfr_top.v cfr_stage.info cfr_top.info cfr_stage_slow.spef cfr_stage_fast.spef \
            cfr_top_slow.spef cfr_top_fast.spef; do
  [ -s "$export_dir/$file" ] || fail "missing $export_dir/$file"
done
tree=$(( $(sed -n 's/^clock_tree_built //p' "$export_dir/cfr_stage.info") && \
         $(sed -n 's/^clock_tree_built //p' "$export_dir/cfr_top.info") )) || fail "the export records no clock tree state"
[ "$tree" = 1 ] || echo "port budgets: NOTE no clock tree built yet, so clocks are ideal"
echo "port budgets: netlists and parasitics of $export_dir ($(sed -n 's/^parasitics //p' "$export_dir/cfr_top.info"))"
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log "$out"/*.sdc

# Run one session of a level at a corner in the background
session() {
  local level=$1 corner=$2 sdc=$3
  LEVEL=$level CHECK_CORNER=$corner CHECK_SDC=$sdc CHECK_REPORT=$out/${level}_$corner.txt CLOCK_TREE_BUILT=$tree \
    STAGE_NETLIST=$export_dir/cfr_stage.v TOP_NETLIST=$export_dir/cfr_top.v \
    STAGE_SPEF=$export_dir/cfr_stage_$corner.spef TOP_SPEF=$export_dir/cfr_top_$corner.spef \
    STAGE_POINTS=$out/cfr_stage_$corner.txt \
    sta -no_init -no_splash -threads 1 -exit "$here/port_budgets.tcl" > "$out/${level}_$corner.log" 2>&1 &
  pids+=($!)
}

# Finish the sessions started, and fail unless each one passed
finish() {
  local failed=0 pid log
  for pid in "${pids[@]}"; do wait "$pid"; done
  for log in "$@"; do
    grep -E "^port budgets" "$out/$log.log"
    if ! grep -q "^port budgets .*: PASS$" "$out/$log.log"; then
      tail -5 "$out/$log.log"
      echo "FAIL port budgets: session $log did not finish"
      failed=1
    fi
  done
  [ $failed -eq 0 ] || exit 1
}

# The partition alone with its own constraints, then the top with its partitions flat, at each corner
pids=()
session cfr_stage slow "$stage_sdc"
session cfr_stage fast "$stage_sdc"
finish cfr_stage_slow cfr_stage_fast
pids=()
session cfr_top slow sdc/cfr_top.sdc
session cfr_top fast sdc/cfr_top.sdc
finish cfr_top_slow cfr_top_fast

python3 "$here/port_budgets.py" --stage "$out/cfr_stage_slow.txt" "$out/cfr_stage_fast.txt" \
  --flat "$out/cfr_top_slow.txt" "$out/cfr_top_fast.txt" --budgets "$out/cfr_stage_slow.txt.sdc" \
  --report "$out/summary.txt"
