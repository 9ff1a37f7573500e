#!/usr/bin/env bash
# One step of make ci
# Usage: checks/ci_step.sh STEP THREADS COMMAND...

set -u -o pipefail
cd "$(dirname "$0")/.."

step=$1
threads=$2
shift 2
ci_dir=${CI_DIR:-build/ci}
log=$ci_dir/logs/$step.log
mkdir -p "$ci_dir/logs" "$ci_dir/status"
rm -f "$ci_dir/status/$step"

# Run the step into its own log
echo "== ci $step ($threads threads, log in $log, started $(date +%H:%M:%S))"
start=$(date +%s)
"$@" > "$log" 2>&1 < /dev/null
code=$?
echo "$code" > "$ci_dir/status/$step"

# Show the end of the log of a failed step
result=passed
if [ "$code" -ne 0 ]; then
  result=failed
  tail -n 25 "$log" | sed "s/^/   $step: /"
  df -h . | sed "s/^/   $step: /"
fi
echo "== ci $step $result in $(( $(date +%s) - start )) s" | tee -a "$ci_dir/times.txt"

# The status file carries the result. Ending with 0 lets make start the steps queued behind this one.
exit 0
