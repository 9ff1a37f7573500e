#!/usr/bin/env bash
# Index checkers of the extra bench on a spoiled copy of the RTL

set -uo pipefail
cd "$(dirname "$0")/.."

work=${INDEX_WORK:-build/index_work}/selftest
run=${INDEX_SELFTEST_RUN:-+test=uncontended +inside}
root=$PWD

check_name="INDEX SELFTEST"
source checks/verdict.sh

# Copy the bench and spoil the RTL
rm -rf "$work"
mkdir -p "$work"
cp -r tb "$work/tb"
checks/index_spoil.sh "$work" || verdict FAIL

# Run the copy's extra bench, compiled without optimization
# The run takes a few seconds of simulation, and an optimized build of the whole bench took ten minutes of CI.
echo "index selftest: $run on the spoiled copy in $work"
EXTRA_FLAGS="${EXTRA_FLAGS:--MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0}" \
  INSIDE=1 BUILD_DIR=bench "$work/tb/run_bench.sh" "$run +cases=$root/tests/cases" > "$work/bench.txt" 2>&1
code=$?
sed 's/^/index selftest: /' "$work/bench.txt" | grep -v "^index selftest: *$" | tail -4
log=$(ls "$work"/bench/test=*.log 2>/dev/null | head -1)
[ -n "$log" ] || { echo "index selftest: no run log"; verdict FAIL; }
if [ $code -eq 0 ]; then
  echo "index selftest: the run passed on the spoiled copy"
  verdict FAIL
fi

# Require each fault's own checker message, not only a scoreboard failure
status=0
for message in "rotation read out of range" "bit word read out of range" \
  "a valid symbol reads a reference rotated for an invalid slot"; do
  line=$(grep -m1 -F "$message" "$log")
  if [ -n "$line" ]; then
    echo "index selftest: seen: $line"
  else
    echo "index selftest: missing: $message"
    status=1
  fi
done

[ $status -eq 0 ] && verdict PASS || verdict FAIL
