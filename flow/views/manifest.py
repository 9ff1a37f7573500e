# Manifest of the hand-off views

import argparse
import hashlib
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--reports", nargs="+", required=True, help="each level's sign-off report as LEVEL=PATH")
parser.add_argument("names", nargs="+", help="every view, relative to the views folder")
args = parser.parse_args()

# Name the commit, dirty when the tree differs from it
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
if changes.strip():
    commit += "-dirty"

# Refuse a missing view and one that no rule names
present = set()
for folder, _, files in os.walk(args.views):
    for name in files:
        present.add(os.path.relpath(os.path.join(folder, name), args.views))
present.discard(os.path.relpath(args.out, args.views))
missing = sorted(set(args.names) - present)
unexpected = sorted(present - set(args.names))
for name in missing:
    print(f"FAIL: view {name} was not written")
for name in unexpected:
    print(f"FAIL: {name} is in {args.views} but is no view")
if missing or unexpected:
    print("manifest: not written")
    sys.exit(1)

# List each view with its size and sum
rows = []
for name in args.names:
    path = os.path.join(args.views, name)
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    rows.append((name, os.path.getsize(path), sha.hexdigest()))
width = max(len(name) for name, _, _ in rows)
with open(args.out, "w") as handle:
    handle.write(f"# Hand-off views, built from commit {commit}\n")
    for level, path in (item.split("=", 1) for item in args.reports):
        with open(path) as report:
            run = json.load(report)
        handle.write(f"# {level}: parasitics from sign-off run {run.get('name', 'unnamed')} "
                     f"with verdict {run.get('verdict', 'unknown')}\n")
    handle.write(f"# {'view':<{width - 2}}  {'bytes':>10}  {'sha256':<64}  commit\n")
    for name, size, digest in rows:
        handle.write(f"{name:<{width}}  {size:>10}  {digest}  {commit}\n")
print(f"manifest: {len(rows)} views of commit {commit} in {args.out}")
