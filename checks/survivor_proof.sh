#!/usr/bin/env bash
# Project proofs for mutant survivors, by k-induction, with covers and a check of the RTL's readers
# Usage: checks/survivor_proof.sh NAME, with NAME bist_hold or burst_desc (tests/formal/NAME); SPOIL=1 runs the
# self-test, whose spoiled copy must fail in the base case on the named assertion.
#
# bist_hold: at the top, each detector's bist_hold equals its bist_request in every reached state, and the BIST's
#   busy has no other reader, so holding busy low (survivor 100 of release 2.1's top draw) changes no port.
# burst_desc: in the detector, the buffer's descriptor equals burst_desc from the cycle after burst_start to the
#   end of the rerun's drain, and burst_desc has no reader but the result's header, so a header loaded in the
#   first cycle of TRACE_WAIT is the same when burst_start is held at 1 as burst_desc's enable (survivor 4 of the
#   detector's draw). A header loaded after a wait is left to runs/mutants_release.rst.

set -uo pipefail
cd "$(dirname "$0")/.."

name=${1:-}
spoil=${SPOIL:-0}
limit=${PROOF_TIMEOUT:-600}
proof=tests/formal/$name
label=$(echo "$name" | tr '_' ' ')
check_name="$(echo "$label" | tr 'a-z' 'A-Z') PROOF"
[ "$spoil" = 1 ] && check_name="$check_name SELFTEST"
source checks/verdict.sh
prefix="$label proof"
source checks/sby_task.sh

case $name in
  bist_hold)
    covers=8
    spoil_file=msdd_bist.sv
    spoil_from='          if (start && !start_seen)'
    spoil_to='          if (!start && start_seen)'
    spoil_what="the BIST starts on a fall of its start, so that it runs with no request"
    spoil_claim='assert (hold == request);'
    ;;
  burst_desc)
    covers=1
    spoil_file=msdd_buffer.sv
    spoil_from='  assign load_start = load_valid & load_first & ~loading & ~full[load_select];'
    spoil_to='  assign load_start = load_valid & load_first & ~loading;'
    spoil_what="the buffer takes a new burst into a full bank"
    # The property itself is reached only after a whole search, far beyond the base case's depth, so the copy
    # must fail on the invariant that carries it
    spoil_claim='assert (dut.buffer_desc == dut.burst_desc);'
    ;;
  *)
    echo "survivor proof: no proof named '$name' (bist_hold, burst_desc)"
    verdict FAIL
    ;;
esac

for tool in sby yosys yosys-smtbmc yices-smt2 timeout perl; do
  command -v "$tool" > /dev/null || { echo "$label proof: $tool is not installed"; verdict FAIL; }
done
for file in "$name.sby" "$name.sv"; do
  [ -f "$proof/$file" ] || { echo "$label proof: no $proof/$file"; verdict FAIL; }
done

# The RTL's readers of the signal that the proof is about
status=0
count() {
  grep -cE "$1" "$2"
}
case $name in
  bist_hold)
    # The detector names bist_busy in its declaration, bist_hold and the BIST's port alone, the BIST names busy in
    # its port list and assignment alone, and the top's own BIST leaves busy open
    [ "$(count '\bbist_busy\b' rtl/msdd_detector.sv)" = 3 ] && \
      grep -qE '^\s*logic\s+bist_busy;' rtl/msdd_detector.sv && \
      grep -qE '^\s*assign bist_hold = bist_request \| bist_busy;' rtl/msdd_detector.sv && \
      grep -qE '^\s*\.busy\s+\(bist_busy\),' rtl/msdd_detector.sv || {
      echo "$label proof: the detector reads bist_busy elsewhere than in bist_hold:"
      grep -nE '\bbist_busy\b' rtl/msdd_detector.sv | sed "s/^/$label proof:   /"
      status=1
    }
    [ "$(count '\bbusy\b' rtl/msdd_bist.sv)" = 2 ] && grep -qE '^\s*assign busy = ' rtl/msdd_bist.sv || {
      echo "$label proof: msdd_bist reads busy itself:"
      grep -nE '\bbusy\b' rtl/msdd_bist.sv | sed "s/^/$label proof:   /"
      status=1
    }
    [ "$(perl -0ne 'print scalar(() = /msdd_bist\s*#\(.*?\)\s*u_bist\s*\(.*?\.busy\s*\(\s*\)/gs)' rtl/msdd_top.sv)" = 1 ] || {
      echo "$label proof: the top's own BIST does not leave busy open"
      status=1
    }
    [ $status -eq 0 ] && echo "$label proof: busy has no reader but the detector's bist_hold"
    ;;
  burst_desc)
    # The detector names burst_desc in its declaration, its load and the result's port alone, and the result
    # reads desc only in the header load
    [ "$(count '\bburst_desc\b' rtl/msdd_detector.sv)" = 4 ] && \
      grep -qE '^\s*logic \[DESC_W-1:0\]\s+burst_desc;' rtl/msdd_detector.sv && \
      grep -qE '^\s*burst_desc <= buffer_desc;' rtl/msdd_detector.sv && \
      grep -qE '^\s*\.burst_desc\s+\(buffer_desc\),' rtl/msdd_detector.sv && \
      grep -qE '^\s*\.desc\s+\(burst_desc\),' rtl/msdd_detector.sv || {
      echo "$label proof: the detector reads burst_desc elsewhere than in the result's port:"
      grep -nE '\bburst_desc\b' rtl/msdd_detector.sv | sed "s/^/$label proof:   /"
      status=1
    }
    [ "$(count '\bdesc\b' rtl/msdd_result.sv)" = 2 ] && \
      grep -qE '^\s*header <= \{desc, hypothesis, metric\};' rtl/msdd_result.sv && \
      perl -0ne 'exit !/if \(header_load\) begin\s*header <= \{desc, hypothesis, metric\};/' rtl/msdd_result.sv || {
      echo "$label proof: the result reads desc elsewhere than in its header load:"
      grep -nE '\bdesc\b' rtl/msdd_result.sv | sed "s/^/$label proof:   /"
      status=1
    }
    [ $status -eq 0 ] && echo "$label proof: burst_desc has no reader but the result's header load"
    ;;
esac

# Lay out the sources, spoiled for the self-test
work=$(mkdir -p "${SURVIVOR_PROOF_WORK:-build/survivor_proof}" && readlink -f "${SURVIVOR_PROOF_WORK:-build/survivor_proof}")
if [ "$spoil" = 1 ]; then
  tree=$work/$name/spoiled
  tasks="proof"
else
  tree=$work/$name/proof
  tasks="proof cover"
fi
rm -rf "$tree"
mkdir -p "$tree"
cp rtl/*.sv "$proof/$name.sv" tests/formal/units/sram_macros.sv tests/formal/cell_stubs.sv "$tree/"
if [ "$spoil" = 1 ]; then
  echo "$label proof: the spoiled copy: $spoil_what"
  replace_once "$tree/$spoil_file" "$spoil_from" "$spoil_to"
fi
(cd "$tree" && { echo msdd_pkg.sv; ls msdd_*.sv | grep -vx msdd_pkg.sv; echo sram_macros.sv; echo cell_stubs.sv; echo "$name.sv"; } > files.f)
{
  sed '/^\[files\]/q' "$proof/$name.sby"
  cat "$tree/files.f"
  echo files.f
} > "$tree/$name.sby"

# Run each task within the time limit
cd "$tree"
for task in $tasks; do
  run_task "$name.sby" "$task" "$tree/run/$name" "$tree/$task.log" "$task"
  reached=$(grep -c "summary:   reached cover statement" "$tree/$task.log")
  [ "$task" = cover ] && echo "$label proof: $reached of $covers covers reached"

  if [ "$spoil" = 1 ]; then
    # The spoiled copy must fail from reset, with a trace, on the named assertion
    line=$(grep -nF "$spoil_claim" "$name.sv" | cut -d: -f1)
    if [ -z "$line" ] || [ "$result" != FAIL ] || ! echo "$failed" | grep -qx "$name.sv:$line"; then
      echo "$label proof: the spoiled copy did not fail on '$spoil_claim' ($name.sv line ${line:-none}) in the base case"
      status=1
    fi
  elif [ "$result" != PASS ] || [ $code -ne 0 ]; then
    status=1
  elif [ "$task" = cover ] && [ "$reached" != "$covers" ]; then
    status=1
  fi
done

[ $status -eq 0 ] && verdict PASS || verdict FAIL
