# Verdict of a self-test run

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True)
parser.add_argument("--status", type=int, required=True, help="exit status of the check on the spoiled input")
parser.add_argument("--log", required=True)
parser.add_argument("--expected", required=True, help="one planted reason a line, as its FAIL line words it")
args = parser.parse_args()

with open(args.log) as handle:
    failures = [line.rstrip("\n") for line in handle if line.startswith("FAIL: ")]
with open(args.expected) as handle:
    expected = [line.rstrip("\n") for line in handle if line.strip()]

# Require a failure for each planted reason and for nothing else
if args.status == 0:
    print(f"{args.label}: passed on the spoiled input, see {args.log}")
    sys.exit(1)
unmatched = [reason for reason in expected if not any(reason in line for line in failures)]
for reason in unmatched:
    print(f"{args.label}: no failure for the planted '{reason}'")
if unmatched or len(failures) != len(expected):
    print("\n".join(failures[:20]))
    print(f"{args.label}: {len(failures)} failures for {len(expected)} planted reasons, see {args.log}")
    sys.exit(1)
for line in failures:
    print(f"  {line}")
print(f"{args.label}: failed for exactly the planted reasons ({len(expected)}), as it must")
