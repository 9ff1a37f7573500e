#!/usr/bin/env bash
# Reset crossings of the APB and core clocks, by k-induction
# Usage: checks/reset_crossing.sh; SPOIL=1 runs the self-test on release 2.1's crossing (RELEASE_2_1_CDC).

set -uo pipefail
cd "$(dirname "$0")/.."

spoil=${SPOIL:-0}
limit=${PROOF_TIMEOUT:-600}
proof=tests/formal/reset_crossing
release_2_1_cdc=${RELEASE_2_1_CDC:-build/release_2_1/src/rtl/msdd_cdc.sv}
check_name="RESET CROSSING PROOF"
[ "$spoil" = 1 ] && check_name="$check_name SELFTEST"
source checks/verdict.sh
prefix="reset crossing proof"
source checks/sby_task.sh

# The covers of each cover task, and the properties that release 2.1's crossing must fail
covers_cover="session_over_apb presetn_at_take presetn_at_start rst_n_at_commit commit_applied_error"
covers_cover_commit="set_reaches_core commit_applied_ok"
hazards="whole_set hold_state commit_whole"

for tool in sby yosys yosys-smtbmc yices-smt2 timeout python3; do
  command -v "$tool" > /dev/null || { echo "$prefix: $tool is not installed"; verdict FAIL; }
done
for file in reset_crossing.sby reset_crossing.sv setup_window.v formal_step.v; do
  [ -f "$proof/$file" ] || { echo "$prefix: no $proof/$file"; verdict FAIL; }
done

# Lay out the sources, with release 2.1's crossing for the self-test
work=$(mkdir -p "${RESET_CROSSING_WORK:-build/reset_crossing}" && readlink -f "${RESET_CROSSING_WORK:-build/reset_crossing}")
if [ "$spoil" = 1 ]; then
  [ -f "$release_2_1_cdc" ] || {
    echo "$prefix: no $release_2_1_cdc (make LEVEL=msdd_top_r21 source-copy writes it)"
    verdict FAIL
  }
  tree=$work/release_2_1
  tasks=release_2_1
else
  tree=$work/proof
  tasks="proof cover cover_commit"
fi
rm -rf "$tree"
mkdir -p "$tree"
units="msdd_pkg.sv msdd_sync.sv msdd_reset_sync.sv msdd_cdc.sv msdd_mode.sv msdd_regs.sv msdd_apb.sv"
for unit in $units; do
  cp "rtl/$unit" "$tree/"
done
cp "$proof"/reset_crossing.sv "$proof"/setup_window.v "$proof"/formal_step.v "$tree/"
if [ "$spoil" = 1 ]; then
  cp "$release_2_1_cdc" "$tree/msdd_cdc.sv"
  echo "$prefix: msdd_cdc.sv from $release_2_1_cdc"
fi
echo "$prefix: msdd_cdc.sv sha256 $(sha256sum "$tree/msdd_cdc.sv" | cut -c -16)"
(cd "$tree" && { echo $units | tr ' ' '\n'; echo reset_crossing.sv; } > files.f)
{
  sed '/^\[files\]/q' "$proof/reset_crossing.sby"
  cat "$tree/files.f"
  echo files.f
  echo setup_window.v
  echo formal_step.v
} > "$tree/reset_crossing.sby"

# Print the last fall of each reset up to STEP of trace VCD, with the clock edges after it
reset_falls() {
  python3 - "$1" "$2" << 'EOF'
import sys
path, last = sys.argv[1], int(sys.argv[2])
names = ('clk', 'pclk', 'rst_n', 'presetn')
codes, values, steps, depth, time = {}, {}, {}, 0, 0
for line in open(path):
    word = line.split()
    if not word:
        continue
    if word[0] == '$scope':
        depth += 1
    elif word[0] == '$upscope':
        depth -= 1
    elif word[0] == '$var' and depth == 1 and word[4] in names:
        codes[word[3]] = word[4]
    elif word[0].startswith('#'):
        steps[time // 10] = dict(values)
        time = int(word[0][1:])
    elif word[0][0] == 'b' and len(word) > 1 and word[1] in codes:
        values[codes[word[1]]] = word[0][1:]
    elif word[0][0] in '01' and word[0][1:] in codes:
        values[codes[word[0][1:]]] = word[0][0]
steps[time // 10] = dict(values)
for reset in ('rst_n', 'presetn'):
    falls = [step for step in range(1, last + 1)
             if steps[step - 1].get(reset) == '1' and steps[step].get(reset) == '0']
    if falls:
        step = falls[-1]
        edges = [f'{clock} rose in step {edge}' for edge in range(step, min(step + 2, last) + 1)
                 for clock in ('clk', 'pclk') if steps[edge - 1].get(clock) == '0' and steps[edge].get(clock) == '1']
        print(f'{reset} fell in step {step}' + (', ' + ', '.join(edges) if edges else ''))
EOF
}

# Run each task within the time limit
cd "$tree"
status=0
for task in $tasks; do
  echo "$prefix: running $task, at most $limit s"
  run_task reset_crossing.sby "$task" "$tree/run/reset_crossing" "$tree/$task.log" "$task"
  summary=$tree/run/reset_crossing_$task/$result

  # Name each failed assertion, with its step and the resets next to it
  failed_names=""
  while read -r name place step; do
    failed_names="$failed_names ${name#reset_crossing.}"
    file=${place%%:*}
    line=${place#*:}
    line=${line%%.*}
    source_line=$(sed -n "${line}p" "$file" | sed 's/^ *//')
    if [ -z "$step" ]; then
      echo "$prefix:   induction fails on ${name#reset_crossing.} ($file line $line: $source_line)"
      continue
    fi
    echo "$prefix:   ${name#reset_crossing.} fails in step $step ($file line $line: $source_line)"
    trace=$(grep -B3 -F "failed assertion $name at " "$summary" | grep -oE 'engine_[0-9]+/trace[0-9]*\.vcd' | tail -1)
    if [ -n "$trace" ]; then
      reset_falls "$tree/run/reset_crossing_$task/$trace" "$step" | sed "s/^/$prefix:     /"
    fi
  done < <(grep -oE "failed assertion [^ ]+ at [^ ]+( step [0-9]+)?" "$summary" 2>/dev/null | awk '{print $3, $5, $7}')

  if [[ $task == cover* ]]; then
    covers=covers_$task
    covers=${!covers}
    reached=""
    for cover in $covers; do
      if grep -qE "reached cover statement reset_crossing\.$cover at " "$summary" 2>/dev/null; then
        reached="$reached $cover"
      else
        echo "$prefix:   cover $cover not reached"
        status=1
      fi
    done
    echo "$prefix: $(echo $reached | wc -w) of $(echo $covers | wc -w) covers reached"
  fi

  if [ "$spoil" = 1 ]; then
    # Release 2.1's crossing must fail each named property with a trace, never by an error or a time-out
    for hazard in $hazards; do
      if [ "$result" != FAIL ] || ! echo " $failed_names " | grep -q " $hazard "; then
        echo "$prefix: release 2.1's crossing did not fail $hazard"
        status=1
      fi
    done
  elif [ "$result" != PASS ] || [ $code -ne 0 ]; then
    status=1
  fi
done

[ $status -eq 0 ] && verdict PASS || verdict FAIL
