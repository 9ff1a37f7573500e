#!/usr/bin/env python3
# Idle power against the reference release

import argparse
import csv
import sys


def total_mw(path):
    """The sum of a power table CSV's units, in mW; the units share out the whole level."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"power idle: FAIL: can't read {path}: {error}")
    if not rows:
        sys.exit(f"power idle: FAIL: {path} holds no unit")
    total = 0.0
    for number, row in enumerate(rows, start=2):
        try:
            total += float(row["total_mw"])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"power idle: FAIL: line {number} of {path} has no number in total_mw")
    if not total > 0:
        sys.exit(f"power idle: FAIL: the units of {path} add up to {total} mW")
    return total


parser = argparse.ArgumentParser(description="Idle power of a level against its reference release")
parser.add_argument("--level", required=True)
parser.add_argument("--reference", required=True, help="power table CSV of the reference release's idle run")
parser.add_argument("--measured", required=True, help="power table CSV of the idle run under test")
parser.add_argument("--max-ratio", type=float, required=True)
args = parser.parse_args()

reference = total_mw(args.reference)
measured = total_mw(args.measured)
ratio = measured / reference
verdict = "PASS" if ratio <= args.max_ratio else "FAIL"
print(f"power idle: {args.level}: {measured:.3f} mW against {reference:.3f} mW, {100 * ratio:.1f}% "
      f"(at most {100 * args.max_ratio:.0f}%) {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
