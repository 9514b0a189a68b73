#!/bin/bash
set -euo pipefail

gds=$1
top=$2
out=$3
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() { echo "ANTENNA FAIL: $1"; exit 1; }
[ -s "$gds" ] || fail "no GDS at $gds"
# The deck takes a relative report path from the layout's folder (C9 wrote
# nothing under build/antenna), so both paths are made absolute.
gds=$(realpath "$gds")
out=$(realpath -m "$out")
[ -f "$decks/antenna.drc" ] || fail "no antenna deck in $decks"
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"

# STRICTER DECK
# A diode counts only above 0.16 um2, and a driver that only a higher metal
# joins gives no credit, so a gate is judged on what each etch step leaves
# joined to it. Every edit must apply exactly once.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  [ "$(grep -cF "$edit" "$out/strict.drc")" = 1 ] || fail "deck edit not applied once: $edit"
done

# RUN
timeout 5400 klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" > "$out/klayout.log" 2>&1 || fail "klayout stopped, see $out/klayout.log"
grep -q "Loading database to memory is complete" "$out/klayout.log" || fail "the deck did not load $gds"
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "the deck did not reach its last rule, see $out/klayout.log"
python3 flow/antenna_strict.py "$out/antenna.lyrdb"
