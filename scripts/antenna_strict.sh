#!/usr/bin/env bash
# The kit's antenna deck made stricter, on a merged GDS: a gate that only a higher metal joins to a
# diode counts as unprotected. Ratios up to 220 against the limit of 200 may stand and are listed.
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUT_DIR; exits 1 on any marker above 220 or a failed run
set -u

if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL OUT_DIR"
  echo "antenna FAIL: missing arguments"
  exit 2
fi
gds=$(readlink -f "$1")
topcell=$2
out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
time_limit=${ANTENNA_TIME_LIMIT:-5400}
mkdir -p "$out"
out=$(readlink -f "$out")
[ -s "$gds" ] || { echo "antenna FAIL: missing GDS $gds"; exit 1; }
[ -s "$deck_dir/antenna.drc" ] || { echo "antenna FAIL: missing deck $deck_dir/antenna.drc"; exit 1; }
command -v klayout >/dev/null || { echo "antenna FAIL: klayout not found"; exit 1; }

# Stricter deck: no diode flag from areas, the diode's area joins each layer's net evaluation
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
changed=$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>')
if [ "$changed" -ne 4 ]; then
  echo "antenna FAIL: the deck changed in $changed lines, not 4; the kit's deck is not the one this script knows"
  exit 1
fi

echo "antenna: $gds ($topcell), deck $deck_dir/antenna.drc made strict"
rm -f "$out/antenna.lyrdb"
timeout "$time_limit" klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$out/antenna.lyrdb" > "$out/klayout.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/antenna.lyrdb" ]; then
  echo "antenna FAIL: klayout ended with $status, see $out/klayout.log"
  exit 1
fi
python3 scripts/antenna_report.py "$out/antenna.lyrdb"
