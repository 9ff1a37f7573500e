#!/usr/bin/env bash
# TopMetal2 wide-line spacing on the GDS of both levels
# Usage: checks/tm2_spacing.sh [GDS TOPCELL]...; SELFTEST=1 runs it on a small GDS with one planted pair instead.

set -uo pipefail
cd "$(dirname "$0")/.."

work=${TM2_DIR:-build/tm2_work}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"

check_name="TM2 SPACING"
source checks/verdict.sh

"$python" -c "import klayout.db" 2> /dev/null || { echo "tm2: $python has no klayout module"; verdict FAIL; }

# The merged top of TOP_LEVEL, then the detector of CHECK_DETECTOR
# The detector's grid ends at TopMetal1, so its GDS carries no TopMetal2. An empty layer passes there, with that
# reason printed, and fails everywhere else.
detector_reason="the detector's grid ends at TopMetal1 and the top adds TopMetal2 above it"
if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=(build/${TOP_LEVEL:?give GDS files or set TOP_LEVEL}/final.gds msdd_top build/${CHECK_DETECTOR:?give GDS files or set CHECK_DETECTOR}/final.gds msdd_detector)
fi

# The bad input: two lines 6 um wide and 4 um apart over 60 um, beside three legal pairs
# The legal pairs are 5 um wide at 4 um, 6 um wide at 5.2 um, and 6 um wide at 4 um over 40 um.
if [ "${SELFTEST:-0}" = 1 ]; then
  echo "tm2: writing the planted layout and an empty one into $work/selftest"
  mkdir -p "$work/selftest"
  "$python" - "$work/selftest" <<'EOF' || verdict FAIL
import sys
import klayout.db as db
folder = sys.argv[1]
for name, boxes in (
    ("tm2_planted", [(0, 0, 60, 6), (0, 10, 60, 16),
                     (100, 0, 160, 5), (100, 9, 160, 14),
                     (200, 0, 260, 6), (200, 11.2, 260, 17.2),
                     (300, 0, 340, 6), (300, 10, 340, 16)]),
    ("tm2_empty", [])):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(8, 0)).insert(db.DBox(0, -20, 340, -10))
    for box in boxes:
        cell.shapes(layout.layer(134, 0)).insert(db.DBox(*box))
    layout.write(f"{folder}/{name}.gds")
EOF
  runs=("$work/selftest/tm2_planted.gds" tm2_planted)
fi

# Check each layout
status=0
for (( index = 0; index < ${#runs[@]}; index += 2 )); do
  gds=${runs[index]}
  top=${runs[index + 1]:-}
  [ -n "$top" ] || { echo "tm2: no top cell given for $gds"; verdict FAIL; }
  markers=$(readlink -m "$work")/$top.lyrdb
  rm -f "$markers"
  empty=()
  [ "$top" = msdd_detector ] && empty=(--allow-empty "$detector_reason")
  "$python" checks/tm2_spacing.py "$gds" --top "$top" --markers "$markers" "${empty[@]}" || status=1
done

[ $status -eq 0 ] && verdict PASS || verdict FAIL
