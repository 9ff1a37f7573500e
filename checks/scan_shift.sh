#!/usr/bin/env bash
# Scan shift check of both levels

set -uo pipefail
cd "$(dirname "$0")/.."

work=build/checks/scan
netlist=$work/netlist
limit=${CHECK_TIMEOUT:-600}
mkdir -p "$work"

check_name="SCAN SHIFT"
source checks/verdict.sh

# Write both netlists
NETLIST_DIR=$netlist checks/write_netlists.sh || verdict FAIL

# Break one chain of the detector when asked
# The first scan input in the netlist is tied low, so the check must then fail.
if [ -n "${SPOIL:-}" ]; then
  sed -i "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" "$netlist/msdd_detector.v"
  echo "scan: spoiled copy, one scan input of the detector tied low"
fi

# Shift through the detector alone and through the flat top
status=0
for level in msdd_detector msdd_top; do
  list=$work/$level.f
  {
    cat "$netlist/kit.f"
    if [ $level = msdd_top ]; then
      echo "+define+TOP_LEVEL"
      echo "$netlist/msdd_top.v"
    fi
    echo "$netlist/msdd_detector.v"
    echo "tests/netlist/scan_shift_tb.sv"
  } > "$list"
  log=$work/$level.log
  echo "scan: shifting $level"
  timeout "$limit" $SIM_RUN "$list" scan_shift_tb > "$log" 2>&1
  code=$?
  grep "^scan: [a-z]" "$log" | grep -v "^scan: chain [0-9]* length" | sed "s/^scan:/scan: $level/"
  if [ $code -ne 0 ] || [ "$(grep -c '^BENCH PASS' "$log")" != 1 ] || grep -q "BENCH FAIL" "$log"; then
    echo "scan: $level failed (exit $code), see $log"
    status=1
  fi
done

# Compare the measured lengths with the scan flops of each level and the flow's report
# A missing report would leave nothing to compare with, so it fails the check.
report=$work/chains.rpt
detector_report=build/${CHECK_DETECTOR:?set CHECK_DETECTOR to the detector to check, as make does}/reports/scan_chains.rpt
top_report=build/${TOP_LEVEL:?set TOP_LEVEL to the top to check, as make does}/reports/scan_chains.rpt
for file in "$detector_report" "$top_report"; do
  if [ -s "$file" ]; then
    echo "scan: flow report $file"
  else
    echo "scan: no flow report $file"
    status=1
  fi
done
# Count the flops that the chains must hold
# Free spare flops hold no state and stay outside the chains, with their scan enable on a tie net. A spare
# flop that a metal-only change took is a register of the design and counts with its chain.
count_flops() {
  awk '/^ sg13g2_sdf/ { inside = 1; text = "" }
       inside { text = text $0 }
       inside && /\);/ { inside = 0; if (text ~ /^ sg13g2_sdf[^ ]* spare_/ && text ~ /\.SCE\(spare_m[0-9]+_low[0-9]+\)/) free++; else chained++ }
       END { print chained + 0, free + 0 }' "$1"
}
read -r detector_flops detector_free < <(count_flops "$netlist/msdd_detector.v")
read -r top_flops top_free < <(count_flops "$netlist/msdd_top.v")
taken=$(( $(grep -c '^ sg13g2_sdf[^ ]* spare_' "$netlist/msdd_top.v") - top_free ))
echo "scan: $detector_free free spare flops in the detector and $top_free in the top left out of the chain count," \
  "$taken taken spare flops of the top counted with the chains"
awk -v detector_flops="$detector_flops" \
    -v top_flops="$top_flops" \
    -v detector_report="$detector_report" \
    -v top_report="$top_report" '
  function read_report(file, lengths,    line, fields) {
    while ((getline line < file) > 0) {
      split(line, fields, " ")
      if (fields[1] ~ /^[0-9]+$/) lengths[fields[1]] = fields[3]
    }
  }
  FNR == 1 { level = (FILENAME ~ /msdd_top/) ? "top" : "detector" }
  /^scan: chain [0-9]+ length/ { length_of[level, $3] = $5; state[level, $3] = $6 }
  END {
    read_report(detector_report, detector_lengths)
    read_report(top_report, top_lengths)
    bad = 0
    printf "%-9s %5s %7s %7s  %s\n", "level", "chain", "length", "report", "shift"
    for (chain = 0; chain < 12; chain++) {
      printf "%-9s %5d %7s %7s  %s\n", "detector", chain, length_of["detector", chain], detector_lengths[chain], state["detector", chain]
      detector_sum += length_of["detector", chain]
      if (state["detector", chain] != "ok") bad++
      if (chain in detector_lengths && detector_lengths[chain] != length_of["detector", chain]) {
        print "scan: detector chain " chain " differs from the flow report"; bad++
      }
    }
    for (chain = 0; chain < 56; chain++) {
      expected = (chain < 48) ? length_of["detector", chain % 12] : top_lengths[chain]
      printf "%-9s %5d %7s %7s  %s\n", "top", chain, length_of["top", chain], expected, state["top", chain]
      if (state["top", chain] != "ok") bad++
      if (chain >= 48) top_sum += length_of["top", chain]
      if (expected != "" && expected != length_of["top", chain]) {
        print "scan: top chain " chain " is " length_of["top", chain] " long, expected " expected; bad++
      }
    }
    printf "scan: detector chains hold %d flops, its netlist %d\n", detector_sum, detector_flops
    printf "scan: top chains 48 to 55 hold %d flops, its netlist %d\n", top_sum, top_flops
    if (detector_sum != detector_flops || top_sum != top_flops) bad++
    exit bad > 0
  }' "$work/msdd_detector.log" "$work/msdd_top.log" > "$report"
[ $? -eq 0 ] || status=1
grep "^scan:" "$report"
awk '$1 == "detector" || $1 == "top" { lengths[$1] = lengths[$1] " " $3 }
     END { print "scan: detector chain lengths" lengths["detector"]; print "scan: top chain lengths" lengths["top"] }' "$report"
echo "scan: table in $report"

[ $status -eq 0 ] && verdict PASS || verdict FAIL
