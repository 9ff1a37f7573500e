#!/usr/bin/env bash
# Unit proofs of release 2.1's RTL against release 2.0's

set -uo pipefail
cd "$(dirname "$0")/.."

work=$(mkdir -p "${UNIT_EQUIV_WORK:-build/unit_equiv}" && readlink -f "${UNIT_EQUIV_WORK:-build/unit_equiv}")
limit=${PROOF_TIMEOUT:-300}
spoil=${SPOIL:-0}
release_2_0=build/release_2_0/src
release_2_1=build/release_2_1/src
units=tests/formal/units

if [ "$spoil" = 1 ]; then
  check_name="UNIT EQUIV SELFTEST"
  tree=$work/spoiled
else
  check_name="UNIT EQUIV"
  tree=$work/proof
fi
source checks/verdict.sh
prefix="unit equiv"
source checks/sby_task.sh

for tool in sby yosys yosys-smtbmc yices-smt2 timeout perl; do
  command -v "$tool" > /dev/null || { echo "unit equiv: $tool is not installed"; verdict FAIL; }
done
[ -f "$units/units.sby" ] || { echo "unit equiv: no $units/units.sby"; verdict FAIL; }

# Start a fresh tree
rm -rf "$tree"
mkdir -p "$tree"

# Take a release's copy as it is while it matches the release's sums, else write it again
# Both copies are needed, since the tracked RTL holds the later releases' changes too.
take_copy() {
  local release=$1 copy=$2 sums=$3 level=$4
  local log=$tree/release_check_$release.log
  if ! flow/release_check.sh "$release" "$copy" "$sums" > "$log" 2>&1; then
    echo "unit equiv: writing release $release's copy"
    make --no-print-directory LEVEL="$level" source-copy > "$tree/source_copy_$release.log" 2>&1 || {
      tail -5 "$tree/source_copy_$release.log" | sed 's/^/unit equiv:   /'
      echo "unit equiv: release $release's copy could not be written"
      verdict FAIL
    }
    flow/release_check.sh "$release" "$copy" "$sums" > "$log" 2>&1 || {
      tail -3 "$log" | sed 's/^/unit equiv:   /'
      verdict FAIL
    }
  fi
  echo "unit equiv: $(tail -1 "$log")"
}
take_copy 2.0 "$release_2_0" eco/release_2_0.sha256 msdd_detector_r2_base
take_copy 2.1 "$release_2_1" eco/release_2_1.sha256 msdd_top_r21

# Lay out both releases, with every module and package of release 2.0 renamed to NAME_r20
mkdir -p "$tree/r20" "$tree/r21"
names=$(grep -hoE '^\s*(module|package|interface)\s+\w+' "$release_2_0"/rtl/*.sv | awk '{print $2}' | paste -sd'|')
[ -n "$names" ] || { echo "unit equiv: no modules in $release_2_0/rtl"; verdict FAIL; }
for file in "$release_2_0"/rtl/*.sv; do
  NAMES=$names perl -pe 's/\b($ENV{NAMES})\b/${1}_r20/g' "$file" > "$tree/r20/$(basename "$file" .sv)_r20.sv"
done
cp "$release_2_1"/rtl/*.sv "$tree/r21/"
cp -r "$units" "$tree/units"

# Replace a run of whole lines of a copied release 2.1 file, which must be there exactly once
spoil() {
  replace_once "$tree/r21/$1" "$2" "$3"
}

# Spoil three units, and keep the 256x16 wrapper as it is
if [ "$spoil" = 1 ]; then
  spoil msdd_sram_256x32.sv $'    if (req) begin\n      addr_pin <= addr;' \
    $'    if (!req) begin\n      addr_pin <= addr;\n    end\n    if (req) begin'
  spoil msdd_bus_stage.sv "          smp_valid_east[i] <= smp_valid_west[i];" \
    "          smp_valid_east[i] <= smp_valid_west[i] | (i == INDEX && smp_valid_east[i]);"
  spoil msdd_best.sv $'    if (total_valid) begin\n      candidate_total <= round_total;' \
    $'    if (!total_valid) begin\n      candidate_total <= round_total;'
  spoiled="sram_256x32 best bus_stage_0 bus_stage_1 bus_stage_2 bus_stage_3"
fi

# Strip comments and blank lines, so that only a change of the code counts
stripped() {
  perl -0pe 's{/\*.*?\*/}{}gs; s{//[^\n]*}{}g; s{[ \t]+\n}{\n}g; s{\n+}{\n}g' "$1"
}

# Name every unit whose code differs from release 2.0's
changed=""
for file in "$tree"/r21/*.sv; do
  name=$(basename "$file" .sv)
  if [ ! -f "$release_2_0/rtl/$name.sv" ] || ! cmp -s <(stripped "$file") <(stripped "$release_2_0/rtl/$name.sv"); then
    changed="$changed ${name#msdd_}"
  fi
done
for file in "$release_2_0"/rtl/*.sv; do
  [ -f "$tree/r21/$(basename "$file")" ] || changed="$changed $(basename "$file" .sv | sed 's/^msdd_//')"
done
echo "unit equiv: changed units:${changed:- none}"

tasks=$(cd "$tree/units" && sby --dumptasks units.sby 2>/dev/null)
[ -n "$tasks" ] || { echo "unit equiv: no tasks in units.sby"; verdict FAIL; }

# Each changed unit needs a task named after it, or tasks NAME_INDEX
status=0
for unit in $changed; do
  if ! echo "$tasks" | grep -qE "^$unit(_[0-9]+)?$"; then
    echo "unit equiv: msdd_$unit changed and has no proof"
    status=1
  fi
done
for task in ${spoiled:-}; do
  echo "$tasks" | grep -qx "$task" || { echo "unit equiv: no task $task for a spoiled unit"; status=1; }
done

# Run every proof within the time limit
cd "$tree/units"
for task in $tasks; do
  unit=msdd_$task
  index=""
  if [[ $task =~ ^(.+)_([0-9]+)$ ]]; then
    unit=msdd_${BASH_REMATCH[1]}
    index=" INDEX ${BASH_REMATCH[2]}"
  fi
  run_task units.sby "$task" "$tree/run/units" "$tree/$task.log" "$unit$index"

  if [ "$spoil" = 1 ] && [[ " $spoiled " == *" $task "* ]]; then
    # A spoiled unit must fail from reset with a real trace, never by an error or a time-out
    if [ "$result" != FAIL ] || [ -z "$failed" ]; then
      echo "unit equiv: $unit$index was spoiled and did not fail in the base case"
      status=1
    fi
  elif [ "$result" != PASS ] || [ $code -ne 0 ]; then
    status=1
  fi
done
cd - > /dev/null

# List what the proofs leave open
grep -H "// Gap: " "$units"/*.sv | while IFS= read -r line; do
  echo "unit equiv: gap in msdd_$(basename "${line%%:*}" .sv): ${line#*// Gap: }"
done

[ $status -eq 0 ] && verdict PASS || verdict FAIL
