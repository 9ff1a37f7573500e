#!/usr/bin/env bash
# Self-test of the sign-off summary's judge of a sign-off run
# It writes step folders for one sign-off run with a known verdict line and report, and the summary must
# pass the true passes alone: a FAIL verdict, a PASS line over a report that failed, a verdict line of another
# level, a log cut off before its verdict, a missing report and settings that name no top must each make the
# step, and the summary, fail.

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=${SUMMARY_SELFTEST_DIR:-$root/build/signoff_summary_selftest}
rm -rf "$work"
mkdir -p "$work"
status=0

# case name, step, top named in the settings, last line of the log, folder of the report, report verdict,
# whether report.json exists, expected step verdict
run_case() {
  local name=$1 step=$2 top=$3 last=$4 level=$5 report_verdict=$6 report=$7 expected=$8
  local dir=$work/$name
  mkdir -p "$dir/steps/$step" "$dir/build/signoff/$level"
  printf '%s\n' "threads=1" ${top:+"top_level=$top"} "steps=$step" "all_steps=$step" > "$dir/steps/settings"
  echo "$step" > "$dir/steps/order"
  printf 'PASS  design       14 of 14 items passed, 1 s\n%s\n' "$last" > "$dir/steps/$step/log"
  echo 0 > "$dir/steps/$step/exit"
  echo $(( $(date +%s) - 10 )) > "$dir/steps/$step/start"
  echo 10 > "$dir/steps/$step/seconds"
  if [ "$report" = yes ]; then
    local check=pass
    [ "$report_verdict" = PASS ] || check=fail
    printf '{"verdict": "%s", "figures": {"setup_slack_ns": 0.47, "hold_slack_ns": 0.13}, "checks": {"slack": {"status": "%s"}}}\n' \
      "$report_verdict" "$check" > "$dir/build/signoff/$level/report.json"
  fi
  (cd "$dir" && python3 "$root/checks/signoff_summary.py" steps summary.txt > output.txt 2>&1)
  local code=$?
  local got
  got=$(awk -v step="$step" '$1 == step {print $2}' "$dir/summary.txt" 2>/dev/null)
  if [ "$got" != "$expected" ] || { [ "$expected" = PASS ] && [ $code != 0 ]; } || \
     { [ "$expected" = FAIL ] && [ $code = 0 ]; }; then
    echo "summary self-test: $name gave step verdict '${got:-none}' and exit $code, expected $expected"
    cat "$dir/output.txt"
    status=1
  else
    echo "summary self-test: $name: $(grep "^$step " "$dir/summary.txt" | sed 's/  */ /g')"
  fi
}

detector_pass="SIGNOFF PASS msdd_detector: 29 passed; not applicable: frozen"
release_pass="SIGNOFF PASS msdd_top: 30 passed; not applicable: frozen, rebuilt, faults"
eco_pass="SIGNOFF PASS msdd_top_eco: 30 passed; not applicable: frozen, rebuilt, faults"

# The detector, with the ECO as the top
run_case pass signoff-detector msdd_top_eco "$detector_pass" msdd_detector PASS yes PASS
run_case fail_line signoff-detector msdd_top_eco "SIGNOFF FAIL msdd_detector (not signed off): 29 passed; failed: record" \
  msdd_detector FAIL yes FAIL
run_case report_failed signoff-detector msdd_top_eco "$detector_pass" msdd_detector FAIL yes FAIL
run_case other_level signoff-detector msdd_top_eco "$release_pass" msdd_detector PASS yes FAIL
run_case cut_off signoff-detector msdd_top_eco "PASS  slack        12 of 12 items passed, 300 s" msdd_detector PASS yes FAIL
run_case no_report signoff-detector msdd_top_eco "$detector_pass" msdd_detector PASS no FAIL

# Each top, judged on its own verdict line and report alone
run_case eco_pass signoff-top msdd_top_eco "$eco_pass" msdd_top_eco PASS yes PASS
run_case release_pass signoff-top msdd_top "$release_pass" msdd_top PASS yes PASS
run_case eco_on_release_line signoff-top msdd_top_eco "$release_pass" msdd_top_eco PASS yes FAIL
run_case release_on_eco_line signoff-top msdd_top "$eco_pass" msdd_top PASS yes FAIL
run_case eco_on_release_report signoff-top msdd_top_eco "$eco_pass" msdd_top PASS yes FAIL
run_case no_top signoff-top "" "$eco_pass" msdd_top_eco PASS yes FAIL

if [ $status = 0 ]; then
  echo "summary self-test: passed the three true passes alone and failed the nine bad inputs, as it must"
fi
exit $status
