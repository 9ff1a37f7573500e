#!/usr/bin/env bash
# Proof that the detector BIST's busy never widens the detector's BIST hold, at the top, by k-induction
#
# With the proof, a change that holds busy low changes no port, as long as bist_hold is busy's only reader:
# the script checks that in the RTL too. Survivor 100 of release 2.1's top mutant draw is such a change.

set -uo pipefail
cd "$(dirname "$0")/.."

work=$(mkdir -p "${BIST_HOLD_WORK:-build/bist_hold}" && readlink -f "${BIST_HOLD_WORK:-build/bist_hold}")
limit=${PROOF_TIMEOUT:-600}
spoil=${SPOIL:-0}
proof=tests/formal/bist_hold

if [ "$spoil" = 1 ]; then
  check_name="BIST HOLD PROOF SELFTEST"
  tree=$work/spoiled
  tasks="proof"
else
  check_name="BIST HOLD PROOF"
  tree=$work/proof
  tasks="proof cover"
fi
source checks/verdict.sh

for tool in sby yosys yosys-smtbmc yices-smt2 timeout perl; do
  command -v "$tool" > /dev/null || { echo "bist hold proof: $tool is not installed"; verdict FAIL; }
done
for file in bist_hold.sby bist_hold.sv; do
  [ -f "$proof/$file" ] || { echo "bist hold proof: no $proof/$file"; verdict FAIL; }
done

# busy must have no reader but bist_hold: the detector names bist_busy in its declaration, bist_hold and the
# BIST's port alone, the BIST names busy in its port list and its assignment alone, and the top's own BIST
# leaves busy open
status=0
count() {
  grep -cE "$1" "$2"
}
[ "$(count '\bbist_busy\b' rtl/msdd_detector.sv)" = 3 ] && \
  grep -qE '^\s*logic\s+bist_busy;' rtl/msdd_detector.sv && \
  grep -qE '^\s*assign bist_hold = bist_request \| bist_busy;' rtl/msdd_detector.sv && \
  grep -qE '^\s*\.busy\s+\(bist_busy\),' rtl/msdd_detector.sv || {
  echo "bist hold proof: the detector reads bist_busy elsewhere than in bist_hold:"
  grep -nE '\bbist_busy\b' rtl/msdd_detector.sv | sed 's/^/bist hold proof:   /'
  status=1
}
[ "$(count '\bbusy\b' rtl/msdd_bist.sv)" = 2 ] && \
  grep -qE '^\s*assign busy = ' rtl/msdd_bist.sv || {
  echo "bist hold proof: msdd_bist reads busy itself:"
  grep -nE '\bbusy\b' rtl/msdd_bist.sv | sed 's/^/bist hold proof:   /'
  status=1
}
[ "$(perl -0ne 'print scalar(() = /msdd_bist\s*#\(.*?\)\s*u_bist\s*\(.*?\.busy\s*\(\s*\)/gs)' rtl/msdd_top.sv)" = 1 ] || {
  echo "bist hold proof: the top's own BIST does not leave busy open"
  status=1
}
[ $status -eq 0 ] && echo "bist hold proof: busy has no reader but the detector's bist_hold"

# Lay out the sources, spoiled for the self-test
rm -rf "$tree"
mkdir -p "$tree"
cp rtl/*.sv "$proof/bist_hold.sv" tests/formal/units/sram_macros.sv "$tree/"
if [ "$spoil" = 1 ]; then
  # The BIST starts on a fall of its start, so that it runs with no request
  from='          if (start && !start_seen)'
  to='          if (!start && start_seen)'
  [ "$(FROM=$from perl -0ne 'my $n = () = /^\Q$ENV{FROM}\E$/mg; print $n' "$tree/msdd_bist.sv")" = 1 ] || {
    echo "bist hold proof: the line to spoil is not in msdd_bist.sv exactly once"
    verdict FAIL
  }
  FROM=$from TO=$to perl -0pi -e 's/^\Q$ENV{FROM}\E$/$ENV{TO}/m' "$tree/msdd_bist.sv"
  echo "bist hold proof: spoiled msdd_bist.sv: $(echo "$to" | sed 's/^ *//')"
fi
(cd "$tree" && { echo msdd_pkg.sv; ls msdd_*.sv | grep -vx msdd_pkg.sv; echo sram_macros.sv; echo bist_hold.sv; } > files.f)
{
  sed '/^\[files\]/q' "$proof/bist_hold.sby"
  cat "$tree/files.f"
  echo files.f
} > "$tree/bist_hold.sby"

# Run each task within the time limit
cd "$tree"
for task in $tasks; do
  start=$(date +%s)
  timeout "$limit" sby -f --prefix "$tree/run/bist_hold" bist_hold.sby "$task" > "$tree/$task.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  result=$(cut -d' ' -f1 "$tree/run/bist_hold_$task/status" 2>/dev/null)
  [ $code -eq 124 ] && result=TIMEOUT
  result=${result:-ERROR}
  step=$(grep -B1 "Temporal induction successful" "$tree/run/bist_hold_$task/engine_0/logfile_induction.txt" 2>/dev/null | \
    grep -oE "induction in step [0-9]+" | awk '{print $NF}')
  covers=$(grep -c "summary:   reached cover statement" "$tree/$task.log")
  detail="depth 20"
  [ -n "$step" ] && detail="$detail, induction length $((20 - step))"
  [ "$task" = cover ] && detail="$detail, $covers of 8 covers reached"
  echo "bist hold proof: $task $result in $seconds s, $detail"
  failed=$(grep -oE "basecase: .*Assert failed in [^ ]+ [^ :]+:[0-9]+" "$tree/$task.log" | awk '{print $NF}' | sort -u)
  for place in $failed; do
    echo "bist hold proof:   base case fails at $place: $(sed -n "${place#*:}p" "${place%%:*}" | sed 's/^ *//')"
  done
  case $result in
    PASS | FAIL) ;;
    *) grep -vE "^\s*$" "$tree/$task.log" | tail -3 | cut -c -200 | sed 's/^/bist hold proof:   /' ;;
  esac

  if [ "$spoil" = 1 ]; then
    # The spoiled copy must fail on the property itself, from reset, with a trace
    line=$(grep -nF 'assert (hold == request);' bist_hold.sv | cut -d: -f1)
    if [ "$result" != FAIL ] || ! echo "$failed" | grep -qx "bist_hold.sv:$line"; then
      echo "bist hold proof: the spoiled copy did not fail on the property (bist_hold.sv line $line) in the base case"
      status=1
    fi
  elif [ "$result" != PASS ] || [ $code -ne 0 ]; then
    status=1
  elif [ "$task" = cover ] && [ "$covers" != 8 ]; then
    status=1
  fi
done

[ $status -eq 0 ] && verdict PASS || verdict FAIL
