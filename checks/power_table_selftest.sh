#!/usr/bin/env bash
# Self-test of the power table

set -u -o pipefail
cd "$(dirname "$0")/.."
out=${1:-build/checks/power_table_selftest}
# Release 2.0's workload runs, which make power RELEASE=2.0 writes
examples=${POWER_EXAMPLES:-build/signoff_power}
det_tsv=$examples/msdd_detector_r2_workload/power/instances.tsv
det_report=$examples/msdd_detector_r2_workload/report.json
det_netlist=${DET_NETLIST:-build/msdd_detector_r2/final.v}
top_tsv=$examples/msdd_top_r2_workload/power/instances.tsv
top_report=$examples/msdd_top_r2_workload/report.json
top_netlist=${TOP_NETLIST:-build/msdd_top_r2/final.v}
mkdir -p "$out"
passed=0
failed=0

for file in "$det_tsv" "$det_report" "$det_netlist" "$top_tsv" "$top_report" "$top_netlist"; do
  if [ ! -s "$file" ]; then
    echo "power table self-test: FAIL: input $file is missing or empty"
    exit 1
  fi
done

# Run the table and check its exit code and message
expect() {
  local name=$1 code=$2 message=$3
  shift 3
  echo "power table self-test: $name, which must exit $code"
  python3 flow/power_table.py "$@" --output "$out/$name.rst" --csv "$out/$name.csv" > "$out/$name.log" 2>&1
  local got=$?
  tail -n 3 "$out/$name.log" | sed 's/^/    /'
  if [ "$got" != "$code" ] || ! grep -q -- "$message" "$out/$name.log"; then
    echo "power table self-test: FAIL: $name exited $got, and $code with '$message' was expected"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + 1))
}

# Check both levels on good inputs
det_args=(--level detector --report "$det_report" --netlist "$det_netlist")
top_args=(--level top --report "$top_report" --netlist "$top_netlist")
expect detector 0 "done in" "${det_args[@]}" --instances "$det_tsv"
expect top 0 "done in" "${top_args[@]}" --instances "$top_tsv" --block-report "msdd_detector=$det_report"
if [ ! -s "$out/detector.rst" ] || [ "$(grep -c '^detector,' "$out/detector.csv")" -lt 10 ]; then
  echo "power table self-test: FAIL: the detector table or CSV is short"
  failed=$((failed + 1))
fi

# Garble the first register line
awk -F'\t' 'BEGIN { OFS = FS } !done && $2 ~ /sdfrbpq/ { print $1, $2, $3 " " $4, $5, $6; done = 1; next } { print }' \
  "$det_tsv" > "$out/garbled.tsv"
expect garbled 1 "can't be read" "${det_args[@]}" --instances "$out/garbled.tsv"

# Drop the first register line
awk -F'\t' '!done && $2 ~ /sdfrbpq/ { done = 1; next } { print }' "$det_tsv" > "$out/dropped.tsv"
expect dropped 1 "the instances file lacks" "${det_args[@]}" --instances "$out/dropped.tsv"

# Leave out the detector runs, which the top's total counts
expect unbalanced 1 "more than 0.5%" "${top_args[@]}" --instances "$top_tsv"

echo "power_table_selftest: $passed passed, $failed failed"
[ "$failed" = 0 ]
