# Helpers of the project's k-induction checks (checks/unit_equiv.sh, checks/survivor_proof.sh)
# Sourced after checks/verdict.sh. Each caller sets prefix (its message prefix) and limit (seconds a task).

# Replace a run of whole lines of FILE, which must be there exactly once, and print the new lines
replace_once() {
  local file=$1 from=$2 to=$3 count
  count=$(FROM=$from perl -0ne 'my $count = () = /^\Q$ENV{FROM}\E$/mg; print $count' "$file")
  if [ "$count" != 1 ]; then
    echo "$prefix: the lines to spoil are in $(basename "$file") $count times, not once"
    verdict FAIL
  fi
  FROM=$from TO=$to perl -0pi -e 's/^\Q$ENV{FROM}\E$/$ENV{TO}/m' "$file"
  echo "$prefix: spoiled $(basename "$file"):"
  echo "$to" | sed "s/^/$prefix:   /"
}

# Run task TASK of job file JOB from the current folder within the limit, into RUN_TASK and LOG, and print a line
# naming it LABEL with its result, time, depth and induction length, where each assertion failed in the base
# case, and the log's end unless it passed or failed. Sets code, result and failed (FILE:LINE, one a line).
run_task() {
  local job=$1 task=$2 run=$3 log=$4 label=$5 start seconds depth step detail place
  start=$(date +%s.%N)
  timeout "$limit" sby -f --prefix "$run" "$job" "$task" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) $start" | awk '{printf "%.1f", $1 - $2}')
  result=$(cut -d' ' -f1 "${run}_$task/status" 2>/dev/null)
  [ $code -eq 124 ] && result=TIMEOUT
  result=${result:-ERROR}
  depth=$(grep -m1 -E '^depth ' "${run}_$task/config.sby" 2>/dev/null | awk '{print $2}')
  step=$(grep -B1 "Temporal induction successful" "${run}_$task/engine_0/logfile_induction.txt" 2>/dev/null | \
    grep -oE "induction in step [0-9]+" | awk '{print $NF}')
  detail="depth ${depth:-unknown}"
  [ -n "$step" ] && [ -n "$depth" ] && detail="$detail, induction length $((depth - step))"
  echo "$prefix: $label $result in $seconds s, $detail"

  # Show where a proof failed, with the assertion's line
  failed=$(grep -oE "basecase: ##.*Assert failed in [^ ]+ [^ :]+:[0-9]+" "$log" | awk '{print $NF}' | sort -u)
  for place in $failed; do
    echo "$prefix:   base case fails at $place: $(sed -n "${place#*:}p" "${place%%:*}" | sed 's/^ *//')"
  done
  case $result in
    PASS | FAIL) ;;
    *) grep -vE "^\s*$" "$log" | tail -3 | cut -c -200 | sed "s/^/$prefix:   /" ;;
  esac
}
