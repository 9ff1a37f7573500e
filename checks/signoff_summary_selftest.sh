#!/usr/bin/env bash
# Self-test of the sign-off summary's judge of a sign-off run
# It writes step folders for one sign-off run with a known verdict line and report, and the summary must
# pass the true passes alone: a FAIL verdict, a PASS line over a report that failed, a verdict line of another
# level, a log cut off before its verdict, a missing report, settings that name no top and settings whose top
# lies outside the release's levels must each make the step, and the summary, fail; so must a power step whose
# idle figure is over its bar, that names one level only or that exits non-zero.

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=${SUMMARY_SELFTEST_DIR:-$root/build/signoff_summary_selftest}
rm -rf "$work"
mkdir -p "$work"
status=0
passes=0
failures=0

# Settings of a release as make signoff writes them
release_settings() {
  make -s --no-print-directory -C "$root" RELEASE="$1" signoff-settings
}

# case name, step, release, last line of the log, folder of the report, report verdict, whether report.json
# exists, expected step verdict, and how the settings are spoiled (no_top, top_outside)
run_case() {
  local name=$1 step=$2 release=$3 last=$4 level=$5 report_verdict=$6 report=$7 expected=$8 spoil=${9:-}
  local dir=$work/$name
  if [ "$expected" = PASS ]; then passes=$((passes + 1)); else failures=$((failures + 1)); fi
  mkdir -p "$dir/steps/$step" "$dir/build/signoff/$level"
  local settings
  settings=$(release_settings "$release") || { echo "summary self-test: no settings of release $release"; status=1; return; }
  case $spoil in
    no_top) settings=$(echo "$settings" | grep -v '^top_level=') ;;
    top_outside)
      local top
      top=$(echo "$settings" | sed -n 's/^top_level=//p')
      settings=$(echo "$settings" | sed "/^levels=/s/ $top\b//") ;;
  esac
  printf '%s\n' "threads=1" "$settings" "steps=$step" "all_steps=$step" > "$dir/steps/settings"
  echo "$step" > "$dir/steps/order"
  printf 'PASS  design       14 of 14 items passed, 1 s\n%s\n' "$last" > "$dir/steps/$step/log"
  echo "${STEP_EXIT:-0}" > "$dir/steps/$step/exit"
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
spare_pass="SIGNOFF PASS msdd_top_spares: 31 passed; not applicable: rebuilt, faults"
spare_detector_pass="SIGNOFF PASS msdd_detector_spares: 30 passed; not applicable: rebuilt"
metal_pass="SIGNOFF PASS msdd_top_metal_eco: 31 passed; not applicable: rebuilt, faults"

# The detector of release 1.1
run_case pass signoff-detector 1.1 "$detector_pass" msdd_detector PASS yes PASS
run_case fail_line signoff-detector 1.1 "SIGNOFF FAIL msdd_detector (not signed off): 29 passed; failed: record" \
  msdd_detector FAIL yes FAIL
run_case report_failed signoff-detector 1.1 "$detector_pass" msdd_detector FAIL yes FAIL
run_case other_level signoff-detector 1.1 "$release_pass" msdd_detector PASS yes FAIL
run_case cut_off signoff-detector 1.1 "PASS  slack        12 of 12 items passed, 300 s" msdd_detector PASS yes FAIL
run_case no_report signoff-detector 1.1 "$detector_pass" msdd_detector PASS no FAIL

# The spare detector of releases 1.2 and 1.3, and release 1.0's detector on its line
run_case spare_detector_pass signoff-detector 1.2 "$spare_detector_pass" msdd_detector_spares PASS yes PASS
run_case metal_detector_pass signoff-detector 1.3 "$spare_detector_pass" msdd_detector_spares PASS yes PASS
run_case spare_detector_on_release_line signoff-detector 1.3 "$detector_pass" msdd_detector_spares PASS yes FAIL

# Each top, judged on its own verdict line and report alone
run_case eco_pass signoff-top 1.1 "$eco_pass" msdd_top_eco PASS yes PASS
run_case release_pass signoff-top 1.0 "$release_pass" msdd_top PASS yes PASS
run_case spare_pass signoff-top 1.2 "$spare_pass" msdd_top_spares PASS yes PASS
run_case eco_on_release_line signoff-top 1.1 "$release_pass" msdd_top_eco PASS yes FAIL
run_case release_on_eco_line signoff-top 1.0 "$eco_pass" msdd_top PASS yes FAIL
run_case spare_on_eco_line signoff-top 1.2 "$eco_pass" msdd_top_spares PASS yes FAIL
run_case metal_pass signoff-top 1.3 "$metal_pass" msdd_top_metal_eco PASS yes PASS
run_case metal_on_spare_line signoff-top 1.3 "$spare_pass" msdd_top_metal_eco PASS yes FAIL
run_case metal_on_spare_report signoff-top 1.3 "$metal_pass" msdd_top_spares PASS yes FAIL
run_case eco_on_release_report signoff-top 1.1 "$eco_pass" msdd_top PASS yes FAIL

# Release 2.1's power step, judged on both levels' idle lines and its exit status
idle_detector="power idle: detector: 4.402 mW against 10.119 mW, 43.5% (at most 50%) PASS"
idle_top="power idle: top: 29.884 mW against 60.465 mW, 49.4% (at most 50%) PASS"
run_case power_pass power 2.1 "$idle_detector"$'\n'"$idle_top" msdd_top_r21 PASS no PASS
run_case power_top_over power 2.1 "$idle_detector"$'\n'"${idle_top/PASS/FAIL}" msdd_top_r21 PASS no FAIL
run_case power_one_level power 2.1 "$idle_detector" msdd_top_r21 PASS no FAIL
STEP_EXIT=2 run_case power_exit power 2.1 "$idle_detector"$'\n'"$idle_top" msdd_top_r21 PASS no FAIL

# Settings that name no top, or a top outside the release's levels
run_case no_top signoff-top 1.1 "$eco_pass" msdd_top_eco PASS yes FAIL no_top
run_case top_outside signoff-top 1.3 "$metal_pass" msdd_top_metal_eco PASS yes FAIL top_outside

if [ $status = 0 ]; then
  echo "summary self-test: passed the $passes true passes alone and failed the $failures bad inputs, as it must"
fi
exit $status
