#!/bin/bash
# Antenna check with the stricter deck
# Usage: scripts/flow/antenna.sh GDS TOP_CELL OUT_DIR
set -o pipefail

gds=$1
top=$2
out=$3
fail() {
  echo "FAIL antenna: $*"
  exit 1
}
[ -n "$gds" ] && [ -n "$top" ] && [ -n "$out" ] || fail "usage: antenna.sh GDS TOP_CELL OUT_DIR"
[ -s "$gds" ] || fail "missing $gds"
command -v klayout > /dev/null || fail "no klayout"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s "$decks/antenna.drc" ] || fail "missing $decks/antenna.drc"
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"

# Derive the stricter deck from the kit's at run time. The kit's deck lets a net pass on any diode of more than
# 0.16 um2 and raises its limit when a diode is there; this copy judges every net at the limit without a diode and
# takes out only the nets whose own diode is larger than 0.16 um2. It also reports every net whose cumulative ratio
# reaches 20, so that the worst ratio can be read.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    -e "/logger.info('Executing rules Ant.d and Ant.f')/i ar_all_layers.selected_if(\"value('sum_m1_tm2') >= 20\").output('ratio_20', 'Cumulative metal to gate area ratio of 20 or more, for information')" \
    "$decks/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'" \
            "output('ratio_20'"; do
  grep -qF "$edit" "$out/strict.drc" || fail "the deck edit '$edit' did not apply to $decks/antenna.drc"
done
echo "antenna: deck derived into $out/strict.drc"

# Run it
echo "antenna: klayout on $gds, cell $top, started $(date -u +%T)"
# Name the layout and the report by absolute path, since the deck opens the report relative to the layout's folder
report=$(realpath -m "$out/antenna.lyrdb")
klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" -rd report="$report" \
  > "$out/klayout.log" 2>&1 || { tail -20 "$out/klayout.log"; fail "klayout stopped"; }
[ -s "$out/antenna.lyrdb" ] || fail "no report $out/antenna.lyrdb"
echo "antenna: klayout finished $(date -u +%T)"

python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" "$out/antenna.txt"
