#!/usr/bin/env bash
# Antenna rules on a GDS, with a diode counted only from the metal layer that joins it
# The kit's antenna deck counts a driver's diffusion as protection on every layer of the net, even where only a
# higher metal joins it. This run writes a copy of that deck into the work folder in which each layer's cumulative
# ratio counts a diode only once the layers up to that one join it, and runs it on the GDS.
# Usage: checks/antenna_strict.sh [GDS TOPCELL]; SELFTEST=1 runs it on a small GDS with one unprotected gate instead.

set -uo pipefail
cd "$(dirname "$0")/.."

work=${ANTENNA_DIR:-build/checks/antenna_strict}
limit=${CHECK_TIMEOUT:-5400}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
gds=${1:-build/${TOP_LEVEL:?give a GDS or set TOP_LEVEL}/final.gds}
top=${2:-msdd_top}
mkdir -p "$work"
rm -f "$work"/*.lyrdb "$work"/*.log "$work"/*.drc

check_name="ANTENNA STRICT"
source checks/verdict.sh

[ -f "$deck_dir/antenna.drc" ] || { echo "antenna: no kit deck in $deck_dir"; verdict FAIL; }
command -v klayout > /dev/null || { echo "antenna: klayout is not installed"; verdict FAIL; }

# The bad input: one gate of 0.065 um2 under a Metal1 plate of 1,600 um2, with no diffusion on the net
if [ "${SELFTEST:-0}" = 1 ]; then
  gds=$work/unprotected_gate.gds
  top=unprotected_gate
  "$PYTHON_EXE" - "$gds" <<'EOF' || verdict FAIL
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("unprotected_gate")
def box(layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))
box(1, 0.0, 0.0, 0.5, 1.0)        # Activ
box(5, 0.185, -0.4, 0.315, 2.0)   # GatPoly across it, out onto the field
box(6, 0.16, 1.5, 0.34, 1.68)     # Cont on the poly
box(8, -20.0, 1.4, 20.0, 41.4)    # Metal1 plate over the contact
layout.write(sys.argv[1])
EOF
fi
[ -f "$gds" ] || { echo "antenna: no GDS at $gds"; verdict FAIL; }

# Write the stricter copy of the deck
deck=$work/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
  "$deck_dir/antenna.drc" > "$deck"
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "put('has_diode', 0)"; do
  grep -qF "$pattern" "$deck" || { echo "antenna: the kit's deck changed, the edit '$pattern' did not apply"; verdict FAIL; }
done

# Run it
report=$(readlink -f "$work")/$top.lyrdb
echo "antenna: $gds, top cell $top, log in $work/$top.log"
start=$(date +%s)
timeout "$limit" klayout -b -r "$deck" -rd input="$(readlink -f "$gds")" -rd topcell="$top" -rd report="$report" > "$work/$top.log" 2>&1
code=$?
echo "antenna: deck exit $code after $(( $(date +%s) - start )) s"
[ $code -eq 0 ] && [ -f "$report" ] || { tail -5 "$work/$top.log"; verdict FAIL; }

# Count the markers of each rule
"$PYTHON_EXE" - "$report" <<'EOF'
import sys
import xml.etree.ElementTree as ET
root = ET.parse(sys.argv[1]).getroot()
counts = {}
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
for category, count in sorted(counts.items()):
    print(f"antenna: {category}: {count} markers")
print(f"antenna: {sum(counts.values())} markers in all")
sys.exit(1 if counts else 0)
EOF
[ $? -eq 0 ] && verdict PASS || verdict FAIL
