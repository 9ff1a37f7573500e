#!/usr/bin/env bash
# Self-test of the sign-off summary's judge of a sign-off run
# It writes step folders for one sign-off run with a known verdict line and report, and the summary must
# pass the true pass alone: a FAIL verdict, a PASS line over a report that failed, a verdict line of another
# level, a log cut off before its verdict and a missing report must each make the step, and the summary, fail.

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=${SUMMARY_SELFTEST_DIR:-$root/build/signoff_summary_selftest}
rm -rf "$work"
mkdir -p "$work"
status=0

# case name, last line of the log, report verdict, whether report.json exists, expected step verdict
run_case() {
  local name=$1 last=$2 report_verdict=$3 report=$4 expected=$5
  local dir=$work/$name
  mkdir -p "$dir/steps/signoff-detector" "$dir/build/signoff/msdd_detector"
  printf '%s\n' "threads=1" "steps=signoff-detector" "all_steps=signoff-detector" > "$dir/steps/settings"
  echo signoff-detector > "$dir/steps/order"
  printf 'PASS  design       14 of 14 items passed, 1 s\n%s\n' "$last" > "$dir/steps/signoff-detector/log"
  echo 0 > "$dir/steps/signoff-detector/exit"
  echo $(( $(date +%s) - 10 )) > "$dir/steps/signoff-detector/start"
  echo 10 > "$dir/steps/signoff-detector/seconds"
  if [ "$report" = yes ]; then
    local check=pass
    [ "$report_verdict" = PASS ] || check=fail
    printf '{"verdict": "%s", "figures": {"setup_slack_ns": 0.47, "hold_slack_ns": 0.13}, "checks": {"slack": {"status": "%s"}}}\n' \
      "$report_verdict" "$check" > "$dir/build/signoff/msdd_detector/report.json"
  fi
  (cd "$dir" && python3 "$root/checks/signoff_summary.py" steps summary.txt > output.txt 2>&1)
  local code=$?
  local got
  got=$(awk '$1 == "signoff-detector" {print $2}' "$dir/summary.txt" 2>/dev/null)
  if [ "$got" != "$expected" ] || { [ "$expected" = PASS ] && [ $code != 0 ]; } || \
     { [ "$expected" = FAIL ] && [ $code = 0 ]; }; then
    echo "summary self-test: $name gave step verdict '${got:-none}' and exit $code, expected $expected"
    cat "$dir/output.txt"
    status=1
  else
    echo "summary self-test: $name: $(grep '^signoff-detector' "$dir/summary.txt" | sed 's/  */ /g')"
  fi
}

run_case pass "SIGNOFF PASS msdd_detector: 29 passed; not applicable: frozen" PASS yes PASS
run_case fail_line "SIGNOFF FAIL msdd_detector (not signed off): 29 passed; failed: record" FAIL yes FAIL
run_case report_failed "SIGNOFF PASS msdd_detector: 29 passed; not applicable: frozen" FAIL yes FAIL
run_case other_level "SIGNOFF PASS msdd_top: 29 passed; not applicable: frozen" PASS yes FAIL
run_case cut_off "PASS  slack        12 of 12 items passed, 300 s" PASS yes FAIL
run_case no_report "SIGNOFF PASS msdd_detector: 29 passed; not applicable: frozen" PASS no FAIL

if [ $status = 0 ]; then
  echo "summary self-test: passed the true pass alone and failed the five bad inputs, as it must"
fi
exit $status
