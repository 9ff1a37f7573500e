#!/usr/bin/env bash
# Self-test of the spare-cell check

set -u -o pipefail
if [ $# -lt 3 ] || [ "$3" != -- ]; then
  echo "usage: $0 DEF OUTDIR -- CHECK_ARGUMENTS..." >&2
  exit 2
fi
def=$1
out=$2
shift 3
check=$(cd "$(dirname "$0")" && pwd)/spare_check.py
mkdir -p "$out"
rm -f "$out/spoiled.def" "$out/original.log" "$out/spoiled.log"

# Check the design as it is
# The same run writes the spoiled copy, taking out the module whose loss leaves a register farthest away.
echo "spare self-test: checking $def, which must pass"
python3 "$check" "$@" --def "$def" --report "$out/original.rpt" --spoil-module-out "$out/spoiled.def" \
  | tee "$out/original.log"
code=${PIPESTATUS[0]}
if [ "$code" != 0 ] || ! tail -n 1 "$out/original.log" | grep -q '^spare check: PASS'; then
  echo "spare self-test: FAIL: the check did not pass on $def (exit $code), so it cannot be spoiled"
  exit 1
fi
if [ ! -s "$out/spoiled.def" ]; then
  echo "spare self-test: FAIL: taking out any single module leaves every register within reach, so there is no spoiled copy"
  exit 1
fi

# Check the copy without that module
echo "spare self-test: checking $out/spoiled.def, which must fail on the reach"
python3 "$check" "$@" --def "$out/spoiled.def" --report "$out/spoiled.rpt" | tee "$out/spoiled.log"
code=${PIPESTATUS[0]}
if [ "$code" = 0 ]; then
  echo "spare self-test: FAIL: the check passed the spoiled copy"
  exit 1
fi
if ! grep -q '^FAIL:.* beyond the reach ' "$out/spoiled.log"; then
  echo "spare self-test: FAIL: the check failed the spoiled copy (exit $code) but not on the reach"
  exit 1
fi
module=$(sed -n 's/.*took out module \(m[0-9]*\).*/\1/p' "$out/original.log")
echo "spare self-test: PASS, the check passed $def and failed the copy without module $module on the reach"
