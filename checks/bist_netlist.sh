#!/usr/bin/env bash
# Memory BIST on the flat netlist

set -uo pipefail
cd "$(dirname "$0")/.."

work=build/checks/bist
netlist=$work/netlist
limit=${CHECK_TIMEOUT:-600}
mkdir -p "$work"

check_name="BIST NETLIST"
source checks/verdict.sh

# Write both netlists
NETLIST_DIR=$netlist checks/write_netlists.sh || verdict FAIL

# Give the survivor memory of u_det2 a stuck cell in a copy
# Only that instance takes the copied detector, so BIST_RESULT must show bit 10 + 3 * 2 alone.
stuck_bit=16
sed -e 's/^module msdd_detector (/module msdd_detector_stuck (/' \
    -e 's/^ RM_IHPSG13_1P_256x16_c2_bm_bist / RM_IHPSG13_1P_256x16_c2_bm_bist_stuck /' \
    "$netlist/msdd_detector.v" > "$netlist/msdd_detector_stuck.v"
sed -e 's/^ msdd_detector u_det2 (/ msdd_detector_stuck u_det2 (/' \
    "$netlist/msdd_top.v" > "$netlist/msdd_top_stuck.v"
if [ "$(grep -c '^ RM_IHPSG13_1P_256x16_c2_bm_bist_stuck ' "$netlist/msdd_detector_stuck.v")" != 1 ] || \
   [ "$(grep -c '^ msdd_detector_stuck u_det2 ' "$netlist/msdd_top_stuck.v")" != 1 ]; then
  echo "bist: the stuck copy could not be made"
  verdict FAIL
fi

# List the good and the stuck design
rtl=${TOP_RTL_DIR:?set TOP_RTL_DIR to the RTL of the checked top, as make does}
[ -f "$rtl/msdd_pkg.sv" ] || { echo "bist: no package in $rtl"; verdict FAIL; }
echo "bist: netlist from $(cat "$netlist/msdd_top.source") and $(cat "$netlist/msdd_detector.source"), package from $rtl"
for run in good stuck; do
  suffix=${run/good/}
  suffix=${suffix:+_$suffix}
  {
    cat "$netlist/kit.f"
    echo "$netlist/msdd_top$suffix.v"
    echo "$netlist/msdd_detector.v"
    if [ $run = stuck ]; then
      echo "$netlist/msdd_detector_stuck.v"
      echo "tests/netlist/sram_stuck.sv"
    fi
    echo "$rtl/msdd_pkg.sv"
    echo "tests/netlist/top_check_tb.sv"
  } > "$work/$run.f"
done

# Run one session on each
status=0
for run in good stuck; do
  expected=0
  [ $run = stuck ] && expected=$(printf '%x' $((1 << stuck_bit)))
  log=$work/$run.log
  echo "bist: session on the $run netlist, expecting BIST_RESULT $expected"
  timeout "$limit" $SIM_RUN "$work/$run.f" top_check_tb +test=bist +expect_result=$expected > "$log" 2>&1
  code=$?
  grep -E "^(bist|ERROR)" "$log" | sed "s/^bist:/bist: $run/; s/^ERROR/bist: $run ERROR/"
  if [ $code -ne 0 ] || [ "$(grep -c '^BENCH PASS' "$log")" != 1 ] || grep -q "BENCH FAIL" "$log"; then
    echo "bist: the $run run failed (exit $code), see $log"
    status=1
  fi
done

[ $status -eq 0 ] && verdict PASS || verdict FAIL
