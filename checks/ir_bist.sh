#!/usr/bin/env bash
# Static IR drop in BIST mode, with the March on all 20 macros at once
# The sign-off command's power and ir checks judge both levels on the bench's bist run, windowed on the pin session's
# March. The detector runs first; its power is then set on each instance of the top, in a configuration written
# here, because the top counts a hardened block's power from that block's functional run otherwise.

set -uo pipefail
cd "$(dirname "$0")/.."

work=${IR_BIST_DIR:-build/checks/ir_bist}
top_level=${TOP_LEVEL:?set TOP_LEVEL to the top to check, as make does}
threads=${THREADS:-4}
signoff_cmd=${SIGNOFF:-signoff}
from=${BIST_FROM:-bist_from_ns}
bist=(-D power_mode=bist -D power_run=test=bist -D "power_from=$from" -D power_to=bist_to_ns)
rm -rf "$work"
mkdir -p "$work"

check_name="IR BIST"
source checks/verdict.sh

# Print a level's figures and fail unless both checks passed
judge() {
  python3 - "$1" "$2" <<'EOF'
import json, sys
level, path = sys.argv[1], sys.argv[2]
try:
    report = json.load(open(path))
    checks = report["checks"]
    figures = report["figures"]
    lines = []
    for name in ("power", "ir"):
        status = checks[name]["status"]
        lines.append(f"ir_bist: {level} {name} {status}")
        for item in checks[name]["items"]:
            lines.append(f"ir_bist: {level}   {item['name']}: {item['status']}, {item['text']}")
    print("\n".join(lines))
    print(f"ir_bist: {level} power {figures['power_mw']:.3f} mW, macros {figures['macro_power_mw']:.3f} mW, "
          f"drop {figures['ir_drop_pct']:.4f} % ({figures['ir_drop_mv']:.3f} mV)")
    sys.exit(0 if all(checks[n]["status"] == "pass" for n in ("power", "ir")) else 1)
except (OSError, KeyError, TypeError, ValueError) as error:
    print(f"ir_bist: {level}: no readable report in {path} ({error!r})")
    sys.exit(1)
EOF
}

# The detector on the bist run
detector_config=signoff/${CHECK_DETECTOR:?set CHECK_DETECTOR to the detector to check, as make does}.toml
echo "ir_bist: msdd_detector from $detector_config, log in $work/msdd_detector.log"
"$signoff_cmd" run "$detector_config" --only power,ir -j "$threads" --out "$work/msdd_detector" "${bist[@]}" \
  > "$work/msdd_detector.log" 2>&1
judge msdd_detector "$work/msdd_detector/report.json" || verdict FAIL
python3 checks/ir_worst.py "$work/msdd_detector/ir" msdd_detector 1.2 || verdict FAIL
detector_mw=$(python3 -c "import json; print(json.load(open('$work/msdd_detector/report.json'))['figures']['power_mw'])") \
  || verdict FAIL

# The top, with each instance at the detector's BIST power
top_config=${TOP_CONFIG:-signoff/$top_level.toml}
[ -f "$top_config" ] || { echo "ir_bist: no configuration $top_config"; verdict FAIL; }
config=$work/${top_level}_bist.toml
cat > "$config" <<EOF
# Written by checks/ir_bist.sh: the BIST-mode power and IR of $top_config, each instance at its own BIST-mode power
include = "$top_config"
name = "${top_level}_bist"

[power]
macro_mw.msdd_detector = $detector_mw
EOF
# A top whose detector names its whole run by a variable reads this check's own run instead, since CI has no whole run.
# The variable may stand in a file that the configuration includes.
included=$(sed -n 's/^include = //p' "$top_config" | tr -d '[]",')
grep -q '\$detector_report' "$top_config" $included && bist+=(-D "detector_report=$work/msdd_detector/report.json")
echo "ir_bist: $top_level from $top_config with msdd_detector at $detector_mw mW, log in $work/$top_level.log"
"$signoff_cmd" run "$config" --only power,ir -j "$threads" --out "$work/$top_level" "${bist[@]}" > "$work/$top_level.log" 2>&1
judge "$top_level" "$work/$top_level/report.json" || verdict FAIL
python3 checks/ir_worst.py "$work/$top_level/ir" "$top_level" 1.2 || verdict FAIL
verdict PASS
