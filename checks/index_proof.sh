#!/usr/bin/env bash
# Proofs of the array index bounds by k-induction

set -uo pipefail
cd "$(dirname "$0")/.."

work=$(mkdir -p "${INDEX_WORK:-build/index_work}" && readlink -f "${INDEX_WORK:-build/index_work}")
limit=${PROOF_TIMEOUT:-600}
spoil=${SPOIL:-0}

if [ "$spoil" = 1 ]; then
  check_name="INDEX PROOF SELFTEST"
  tasks="engine result result_data"
else
  check_name="INDEX PROOF"
  tasks="engine result engine_cover result_cover"
fi
source checks/verdict.sh

command -v sby > /dev/null || { echo "index proof: sby is not installed"; verdict FAIL; }

# Lay out the sources as the job file expects them, spoiled for the self-test
if [ "$spoil" = 1 ]; then
  tree=$work/proof_spoiled
  rm -rf "$tree"
  mkdir -p "$tree/tests"
  cp -r tests/formal "$tree/tests/formal"
  checks/index_spoil.sh "$tree" || verdict FAIL
else
  tree=$work/proof
  rm -rf "$tree"
  mkdir -p "$tree/tests"
  cp -r rtl "$tree/rtl"
  cp -r tests/formal "$tree/tests/formal"
fi

# Run every task, each within the time limit
status=0
cd "$tree/tests/formal"
for task in $tasks; do
  start=$(date +%s)
  timeout "$limit" sby -f --prefix "$tree/run/index" index.sby "$task" > "$tree/$task.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  result=$(cat "$tree/run/index_$task/status" 2>/dev/null | cut -d' ' -f1)
  [ $code -eq 124 ] && result=TIMEOUT
  echo "index proof: $task ${result:-no status} in $seconds s (exit $code)"
  grep -hE "Assert failed|Reached cover|successful proof|failed|ERROR" "$tree/$task.log" | sed 's/^SBY [0-9:]* //' | \
    sed 's/^/index proof:   /' | head -6

  if [ "$spoil" = 1 ]; then
    # The spoiled copy must fail on the claim that its fault breaks, and on no other, from a real start in the base case
    case $task in
      engine) claim="assert (sine_select" file=engine_index.sv ;;
      result) claim="assert (word" file=result_index.sv ;;
      result_data) claim="assert (res_data" file=result_index.sv ;;
    esac
    line=$(grep -nF "$claim" "$file" | cut -d: -f1)
    failed=$(grep -oE "basecase.*Assert failed in [^ ]+ [^ :]+:[0-9]+" "$tree/$task.log" | awk '{print $NF}' | sort -u)
    if [ "$result" != FAIL ] || [ "$failed" != "$file:$line" ]; then
      echo "index proof: $task did not fail on $file line $line alone (base case failed on: ${failed:-nothing})"
      status=1
    fi
  else
    [ "$result" = PASS ] && [ $code -eq 0 ] || status=1
  fi
done

[ $status -eq 0 ] && verdict PASS || verdict FAIL
