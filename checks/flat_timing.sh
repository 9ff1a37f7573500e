#!/usr/bin/env bash
# Flat timing of both levels

set -uo pipefail
cd "$(dirname "$0")/.."

work=${FLAT_WORK:-build/checks/flat_timing}
limit=${CHECK_TIMEOUT:-900}
mkdir -p "$work"
rm -f "$work"/*.rpt "$work"/*.log "$work"/*.exit

check_name="FLAT TIMING"
source checks/verdict.sh

# Take the sign-off outputs of both levels where they exist
# The command names each extraction after its corner's library, as slow_1p08V_125C.spef and fast_1p32V_m40C.spef.
top_level=${TOP_LEVEL:?set TOP_LEVEL to the top to check, as make does}
top_build=build/$top_level
top_out=${SIGNOFF_OUT:-build/signoff}/$top_level
detector_level=${CHECK_DETECTOR:?set CHECK_DETECTOR to the detector to check, as make does}
detector_build=build/$detector_level
detector_out=${SIGNOFF_OUT:-build/signoff}/$detector_level
spef() {
  ls "$1"/parasitics/"$2"_*.spef 2>/dev/null | head -n 1
}
signoff_files=("$top_out/layout/final.v" "$detector_out/layout/final.v")
for corner in slow fast; do
  signoff_files+=("$(spef "$top_out" $corner)" "$(spef "$detector_out" $corner)")
done
found=0
for file in "${signoff_files[@]}"; do
  [ -n "$file" ] && [ -f "$file" ] && found=$((found + 1))
done

if [ $found -eq ${#signoff_files[@]} ]; then
  source="routed layouts and per-corner extraction from the sign-off outputs in $top_out and $detector_out"
  export TOP_NETLIST=$top_out/layout/final.v DETECTOR_NETLIST=$detector_out/layout/final.v
  export TOP_SPEF_SLOW=$(spef "$top_out" slow) TOP_SPEF_FAST=$(spef "$top_out" fast)
  export DETECTOR_SPEF_SLOW=$(spef "$detector_out" slow) DETECTOR_SPEF_FAST=$(spef "$detector_out" fast)
  export CLOCK_TREE_BUILT=1
elif [ -f $top_build/final.v ] && [ -f $top_build/final.spef ] && \
     [ -f $detector_build/final.v ] && [ -f $detector_build/final.spef ]; then
  # Use the flow's routed netlists and extracted wires
  # The flow extracts once, with the nominal rules, so both corners read the same wires.
  echo "flat: $found of ${#signoff_files[@]} sign-off outputs in $top_out and $detector_out," \
    "using the flow's routed netlists and extracted wires"
  source="routed layouts from the flow in $top_build and $detector_build with their extracted wires"
  export TOP_NETLIST=$top_build/final.v DETECTOR_NETLIST=$detector_build/final.v
  export TOP_SPEF_SLOW=$top_build/final.spef TOP_SPEF_FAST=$top_build/final.spef
  export DETECTOR_SPEF_SLOW=$detector_build/final.spef DETECTOR_SPEF_FAST=$detector_build/final.spef
  export CLOCK_TREE_BUILT=1
else
  # Fall back on the latest layouts with estimated wires
  # The estimate does not depend on the corner, so both corners read one file per level.
  echo "flat: $found of ${#signoff_files[@]} sign-off outputs found, estimating wires on the latest layouts"
  netlist=$work/netlist
  NETLIST_DIR=$netlist ESTIMATE=1 checks/write_netlists.sh || verdict FAIL
  source="$(cat "$netlist/msdd_detector.source") and $(cat "$netlist/msdd_top.source") with estimated wires"
  export TOP_NETLIST=$netlist/msdd_top.v DETECTOR_NETLIST=$netlist/msdd_detector.v
  export TOP_SPEF_SLOW=$netlist/msdd_top.spef TOP_SPEF_FAST=$netlist/msdd_top.spef
  export DETECTOR_SPEF_SLOW=$netlist/msdd_detector.spef DETECTOR_SPEF_FAST=$netlist/msdd_detector.spef

  # Propagate the clocks only when both levels have their trees
  export CLOCK_TREE_BUILT=1
  if grep -q "_place.odb" "$netlist/msdd_detector.source" "$netlist/msdd_top.source"; then
    CLOCK_TREE_BUILT=0
  fi
fi
# Name the standard-cell Liberty revision in the summary
revision=$(sed -n 's/.*revision : "\$Revision: \([0-9.]*\) \$".*/\1/p' "${CHECK_SLOW_LIBS%% *}" | head -n 1)
[ -n "$revision" ] || { echo "flat: no revision in ${CHECK_SLOW_LIBS%% *}"; verdict FAIL; }
echo "flat: standard cells of Liberty revision $revision"

export REPORT_DIR=$work SLOW_LIBS="$CHECK_SLOW_LIBS" FAST_LIBS="$CHECK_FAST_LIBS"
echo "flat: timing $source"

# Time every mode at both corners, one corner a session, three sessions at a time
status=0
run_one() {
  local mode=$1 corner=$2 log=$work/$1.$2.log
  MODE=$mode CORNER=$corner MODE_SDC=constraints/msdd_top/$mode.sdc timeout "$limit" $PNR_RUN -log "$log" \
    checks/flat_timing.tcl > /dev/null
  echo $? > "$work/$mode.$corner.exit"
}
for corner in slow fast; do
  for mode in func bist shift; do
    run_one $mode $corner &
  done
  wait
done
for mode in func bist shift; do
  for corner in slow fast; do
    log=$work/$mode.$corner.log
    code=$(cat "$work/$mode.$corner.exit" 2>/dev/null || echo missing)
    grep "^flat:" "$log" 2>/dev/null | grep -v "detector instances"
    if [ "$code" != 0 ] || [ "$(grep -cE "^flat: $mode +$corner +setup " "$log")" != 1 ]; then
      echo "flat: the $mode run at the $corner corner failed (exit $code), see $log"
      grep -E "^(Error|\[ERROR)" "$log" | head -5
      status=1
    fi
  done
done

# Judge the slacks
# Hold is judged only behind a clock tree, because it is repaired there.
slacks=$(cat "$work"/{func,bist,shift}.{slow,fast}.log 2>/dev/null | grep "^flat: [a-z]* *[a-z]* *setup")
summary=$work/summary.rpt
{
  echo "Flat timing of msdd_top ($top_level) with four msdd_detector instances"
  echo "Source: $source"
  echo "Clocks: $([ "$CLOCK_TREE_BUILT" = 1 ] && echo propagated || echo ideal)"
  echo "Standard cells: $(dirname "${CHECK_SLOW_LIBS%% *}"), Liberty revision $revision"
  echo
  printf "%-6s %-5s %9s %10s %9s %10s\n" mode corner setup "setup tns" hold "hold tns"
  echo "$slacks" | awk '{ printf "%-6s %-5s %9s %10s %9s %10s\n", $2, $3, $5, $8, $11, $14 }'
  echo
  echo "Port budgets counted from the register nearest the mean clock arrival of the top's own registers"
  cat "$work"/{func,bist,shift}.{slow,fast}.log 2>/dev/null | grep "^flat: .* reference " | sed "s/^flat: /  /"
  echo
  echo "Worst slack through each port group of the four detector instances (none: no path)"
  cat "$work"/{func,bist,shift}.{slow,fast}.log 2>/dev/null | grep "^flat: .* port group " | sed "s/^flat: /  /"
  echo
  echo "Worst path of each group"
  cat "$work"/{func,bist,shift}.{slow,fast}.worst.rpt 2>/dev/null
} > "$summary"
judged=$(echo "$slacks" | awk -v hold="$CLOCK_TREE_BUILT" '
  $5 < 0 { print "flat: setup fails in " $2 " mode at the " $3 " corner"; bad = 1 }
  hold && $11 < 0 { print "flat: hold fails in " $2 " mode at the " $3 " corner"; bad = 1 }
  !hold && $11 < 0 { print "flat: hold is " $11 " ns in " $2 " mode at the " $3 " corner, not judged before the clock tree" }
  END { exit bad }')
[ $? -eq 0 ] || status=1
[ -n "$judged" ] && echo "$judged"
if grep -h "drivers without parasitics" "$work"/*.log | grep -qv " 0 drivers"; then
  echo "flat: some drivers have no parasitics"
  status=1
fi
echo "flat: summary in $summary"

[ $status -eq 0 ] && verdict PASS || verdict FAIL
