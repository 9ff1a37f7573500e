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
check_args=("$@")
check=$(cd "$(dirname "$0")" && pwd)/spare_check.py
mkdir -p "$out"
rm -f "$out/spoiled.def" "$out/original.log" "$out/spoiled.log" "$out/taken.def" "$out/taken.log"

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

# Check a spoiled copy, which must fail on the reach
expect_reach_failure() {
  local name=$1 what=$2
  echo "spare self-test: checking $out/$name.def, which must fail on the reach"
  python3 "$check" "${check_args[@]}" --def "$out/$name.def" --report "$out/$name.rpt" | tee "$out/$name.log"
  local code=${PIPESTATUS[0]}
  if [ "$code" = 0 ]; then
    echo "spare self-test: FAIL: the check passed $what"
    exit 1
  fi
  if ! grep -q '^FAIL:.* beyond the reach ' "$out/$name.log"; then
    echo "spare self-test: FAIL: the check failed $what (exit $code) but not on the reach"
    exit 1
  fi
}
expect_reach_failure spoiled "the copy without the module"
module=$(sed -n 's/.*took out module \(m[0-9]*\).*/\1/p' "$out/original.log")

# Check a copy in which that module's flops carry a function
# Their tie nets take other names, as a metal-only change gives them, so the module keeps its cells but no
# free flop, and the check must fail on the reach again.
echo "spare self-test: writing $out/taken.def, in which the flops of module $module sit on functional nets"
python3 - "$def" "$out/taken.def" "$module" <<'PYTHON' || { echo "spare self-test: FAIL: no taken copy"; exit 1; }
import re
import sys
source, target, module = sys.argv[1:4]
text = open(source).read()
start = text.index("\nNETS ")
nets = set(re.findall(r"\n\s*- (spare_%s_low\d+) [^;]*\( spare_%s_flop\d+ " % (module, module), text[start:]))
if not nets:
    sys.exit(f"no tie net of module {module} holds a flop")
for net in nets:
    text = text[:start] + re.sub(r"(\n\s*- )%s " % net, r"\1taken_%s " % net, text[start:])
open(target, "w").write(text)
print(f"spare self-test: renamed {', '.join(sorted(nets))}")
PYTHON
expect_reach_failure taken "the copy whose module $module has no free flop"
echo "spare self-test: PASS, the check passed $def and failed the copies without module $module and with its flops taken, on the reach"
