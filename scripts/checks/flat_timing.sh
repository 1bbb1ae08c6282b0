#!/bin/bash
# Flat timing across both levels, both modes and both corners
# Usage: scripts/checks/flat_timing.sh OUT_DIR EXPORT_DIR [SDC]
set -o pipefail

out=$1
export_dir=$2
sdc=${3:-sdc/cfr_top.sdc}
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL flat timing: $*"
  exit 1
}

[ -n "$out" ] && [ -n "$export_dir" ] || fail "usage: flat_timing.sh OUT_DIR EXPORT_DIR [SDC]"
command -v sta > /dev/null || fail "no sta"
[ -s "$sdc" ] || fail "missing $sdc"
mkdir -p "$out"

# Take sign-off's extracted views when a whole run of each level is newer than the database that the export read
# (the runs of configuration NAME$SIGNOFF_SUFFIX, such as cfr_stage-eco1)
signoff_view() {
  local level=$1 corner=$2
  ls build/signoff/$level${SIGNOFF_SUFFIX:-}/parasitics/$corner*.spef 2> /dev/null
}
source_of_views=export
for level in cfr_stage cfr_top; do
  netlist=build/signoff/$level${SIGNOFF_SUFFIX:-}/layout/final.v
  database=$(sed -n 's/^database //p' "$export_dir/$level.info" 2> /dev/null)
  if [ ! -s "$netlist" ] || [ "$(signoff_view $level slow | wc -l)" != 1 ] || [ "$(signoff_view $level fast | wc -l)" != 1 ]; then
    source_of_views=export
    break
  fi
  if [ -n "$database" ] && [ "$database" -nt "$netlist" ]; then
    echo "flat timing: sign-off's views of $level are older than $database, so they are not used"
    source_of_views=export
    break
  fi
  source_of_views=signoff
done

if [ "$source_of_views" = signoff ]; then
  stage_netlist=build/signoff/cfr_stage${SIGNOFF_SUFFIX:-}/layout/final.v
  top_netlist=build/signoff/cfr_top${SIGNOFF_SUFFIX:-}/layout/final.v
  note="extracted by sign-off's whole runs (build/signoff/NAME${SIGNOFF_SUFFIX:-}/parasitics)"
  tree=1
else
  for file in cfr_stage.v cfr_top.v cfr_stage.info cfr_top.info; do
    [ -s "$export_dir/$file" ] || fail "missing $export_dir/$file"
  done
  stage_netlist=$export_dir/cfr_stage.v
  top_netlist=$export_dir/cfr_top.v
  stage_note=$(sed -n 's/^parasitics //p' "$export_dir/cfr_stage.info")
  top_note=$(sed -n 's/^parasitics //p' "$export_dir/cfr_top.info")
  [ -n "$stage_note" ] && [ -n "$top_note" ] || fail "the export records no parasitics"
  if [ "$stage_note" = "$top_note" ]; then
    note=$stage_note
  else
    note="of cfr_stage $stage_note, of cfr_top $top_note"
  fi
  tree=$(( $(sed -n 's/^clock_tree_built //p' "$export_dir/cfr_stage.info") && \
           $(sed -n 's/^clock_tree_built //p' "$export_dir/cfr_top.info") ))
fi
echo "flat timing: netlists $stage_netlist and $top_netlist"
echo "flat timing: parasitics $note"
case "$note" in
  *estimated*) echo "flat timing: NOTE parasitics estimated from placement stand in for extracted ones" ;;
esac

# Run each mode and corner in its own single-threaded sta session, four at once
rm -f "$out"/*.txt "$out"/*.log "$out"/*.txt.*
pids=()
for mode in func shift; do
  for corner in slow fast; do
    if [ "$source_of_views" = signoff ]; then
      stage_spef=$(signoff_view cfr_stage $corner)
      top_spef=$(signoff_view cfr_top $corner)
    else
      stage_spef=$export_dir/cfr_stage_$corner.spef
      top_spef=$export_dir/cfr_top_$corner.spef
    fi
    [ -s "$stage_spef" ] && [ -s "$top_spef" ] || fail "missing $corner parasitics"
    CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_REPORT=$out/${mode}_$corner.txt CHECK_SDC=$sdc \
      STAGE_NETLIST=$stage_netlist TOP_NETLIST=$top_netlist STAGE_SPEF=$stage_spef TOP_SPEF=$top_spef \
      CHECK_PARASITICS_NOTE="$note" CLOCK_TREE_BUILT=$tree \
      sta -no_init -no_splash -threads 1 -exit "$here/flat_timing.tcl" > "$out/${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
done
echo "flat timing: four sessions started"
for pid in "${pids[@]}"; do wait "$pid"; done

# Collect the figures
failures=0
summary=$out/summary.txt
echo "mode corner check all sample_chain observation ring events" > "$summary"
for mode in func shift; do
  for corner in slow fast; do
    log=$out/${mode}_$corner.log
    report=$out/${mode}_$corner.txt
    grep -E "^(FAIL|flat timing)" "$log"
    if ! grep -q "^flat timing $mode $corner: PASS$" "$log"; then
      grep -q "^FAIL flat timing $mode $corner" "$log" || { tail -5 "$log"; echo "FAIL flat timing $mode $corner did not finish"; }
      failures=$((failures + 1))
    fi
    [ -s "$report" ] || continue
    for check in setup hold; do
      echo "$mode $corner $check $(for bus in all sample_chain observation ring events; do
        awk -v bus=$bus -v check=$check '$1 == bus && $2 == check { print $3 }' "$report"; done | tr '\n' ' ')"
    done >> "$summary"
  done
done
if [ -n "${CHECK_THROUGH:-}" ]; then
  echo "mode corner check slack endpoint, over the paths through $CHECK_THROUGH" > "$out/through.txt"
  for mode in func shift; do
    for corner in slow fast; do
      awk -v mode=$mode -v corner=$corner '$1 == "through" { print mode, corner, $2, $3, $4 }' \
        "$out/${mode}_$corner.txt" >> "$out/through.txt"
    done
  done
  [ "$(grep -c . "$out/through.txt")" = 9 ] || fail "the paths through $CHECK_THROUGH were not reported in every run"
  column -t "$out/through.txt"
fi
{
  echo "netlists $stage_netlist $top_netlist"
  echo "parasitics $note"
  echo "clock_tree_built $tree"
  echo "sdc $sdc"
} > "$out/source.txt"
echo "flat timing: worst slack in ns, over all paths and over those through each bus's partition pins"
column -t "$summary"
echo "flat timing: summary in $summary, views in $out/source.txt"
[ $failures -eq 0 ] || fail "$failures of 4 mode and corner runs failed"
echo "flat timing: PASS"
