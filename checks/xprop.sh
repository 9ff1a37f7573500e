#!/usr/bin/env bash
# Unknown outputs after reset, RTL and netlist

set -uo pipefail
cd "$(dirname "$0")/.."

work=build/checks/xprop
netlist=$work/netlist
limit=${CHECK_TIMEOUT:-600}
mkdir -p "$work"

check_name="XPROP"
source checks/verdict.sh

# Write both netlists
NETLIST_DIR=$netlist checks/write_netlists.sh || verdict FAIL

# Take the resets off the mode controller when asked
# Its state holds itself and stays unknown from the start, so the check must fail.
if [ -n "${SPOIL:-}" ]; then
  perl -0pi -e 's/(sg13g2_sdfrbp\w* \\u_mode\.[^;]*?)\.RESET_B\([^)]*\)/$1.RESET_B(1\x27b1)/g' "$netlist/msdd_top.v"
  echo "xprop: spoiled copy, $(grep -c "RESET_B(1'b1)" "$netlist/msdd_top.v") mode controller flops without reset"
fi

# List the RTL and the flat netlist
# The RTL is the one that the checked top was built from, the ECO's patched copy or the frozen sources.
rtl=${TOP_RTL_DIR:?set TOP_RTL_DIR to the RTL of the checked top, as make does}
[ -f "$rtl/msdd_top.sv" ] || { echo "xprop: no RTL of the top in $rtl"; verdict FAIL; }
echo "xprop: RTL from $rtl, netlist from $(cat "$netlist/msdd_top.source") and $(cat "$netlist/msdd_detector.source")"
{
  cat "$netlist/kit.f"
  echo "$rtl/msdd_pkg.sv"
  ls "$rtl"/*.sv | grep -v "/msdd_pkg.sv$"
  echo "tests/netlist/top_check_tb.sv"
} > "$work/rtl.f"
{
  cat "$netlist/kit.f"
  echo "$netlist/msdd_top.v"
  echo "$netlist/msdd_detector.v"
  echo "$rtl/msdd_pkg.sv"
  echo "tests/netlist/top_check_tb.sv"
} > "$work/netlist.f"

# Reset both domains and watch the control outputs
status=0
for view in rtl netlist; do
  log=$work/$view.log
  echo "xprop: resetting the $view"
  timeout "$limit" $SIM_RUN "$work/$view.f" top_check_tb +test=reset > "$log" 2>&1
  code=$?
  grep -E "^(reset|ERROR)" "$log" | sed "s/^/xprop: $view /"
  if [ $code -ne 0 ] || [ "$(grep -c '^BENCH PASS' "$log")" != 1 ] || grep -q "BENCH FAIL" "$log"; then
    echo "xprop: the $view failed (exit $code), see $log"
    status=1
  fi
done

[ $status -eq 0 ] && verdict PASS || verdict FAIL
