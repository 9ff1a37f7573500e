# Inputs of a level's views

import argparse
import hashlib
import json
import os
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--build", required=True, help="the level's flow folder, with final.* and stamps/")
parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
parser.add_argument("--corners", required=True, help="sign-off's extraction corners")
parser.add_argument("--abstract", help="the level's own abstract and timing models")
parser.add_argument("--block-views", help="the block's abstract and timing models that the level was built with")
parser.add_argument("--block-stamp", help="the floorplan stamp of the layout that the level was built on "
                    "(default: the one in --build)")
parser.add_argument("--def", dest="signoff_def",
                    help="the level's DEF as sign-off's report names it (default: build/LEVEL/final.def)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

level = args.level
signoff_def = args.signoff_def or f"build/{level}/final.def"
failures = []


def fail(message):
    print(f"FAIL: {message}")
    failures.append(message)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def stamp_sums(path):
    with open(path) as handle:
        return {line.strip() for line in handle if len(line.strip()) == 64}


# List what the views are made from
flow_files = ["final.odb", "final.def", "final.v", "final.spef", "final.gds"]
sources = {name: os.path.join(args.build, name) for name in flow_files}
if args.abstract:
    sources["stamps/abstract.sha"] = os.path.join(args.build, "stamps", "abstract.sha")
    for suffix in [".lef", "_slow.lib", "_typ.lib", "_fast.lib"]:
        sources[f"abstract/{level}{suffix}"] = os.path.join(args.abstract, level + suffix)
if args.block_views:
    sources["stamps/floorplan.sha"] = args.block_stamp or os.path.join(args.build, "stamps", "floorplan.sha")
corners = args.corners.split()
for corner in corners:
    sources[f"signoff/parasitics/{corner}.spef"] = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
sources["signoff/report.json"] = os.path.join(args.signoff, "report.json")

# Stop on anything missing, naming all of it
missing = [path for path in sources.values() if not os.path.isfile(path)]
for path in missing:
    hint = "written by a whole sign-off run of the level" if path.startswith(args.signoff) else "written by the flow"
    fail(f"{level}: {path} is missing ({hint})")
if missing:
    print(f"views inputs: {level} failed, missing inputs: {len(missing)}")
    sys.exit(1)

# Copy each input, and refuse one that changed while it was read
# A copy keeps its time stamp, so the order checks below read the same times from the copies.
for name, path in sources.items():
    target = os.path.join(args.out, name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    before = os.stat(path)
    shutil.copy2(path, target)
    after = os.stat(path)
    if (before.st_size, before.st_mtime_ns) != (after.st_size, after.st_mtime_ns):
        fail(f"{level}: {path} changed while it was copied, run again once the flow has finished")
copies = {name: os.path.join(args.out, name) for name in sources}
print(f"views inputs: {level}, {len(copies)} files copied to {args.out}")


def newer(later, earlier, reason):
    if os.stat(copies[later]).st_mtime_ns < os.stat(copies[earlier]).st_mtime_ns:
        fail(f"{level}: {sources[later]} is older than {sources[earlier]}, {reason}")


# Check that the final stage and the GDS ran to the end
for name in ["final.def", "final.v", "final.spef"]:
    newer(name, "final.odb", "so the final stage is running or failed")
newer("final.gds", "final.def", "so the GDS is of an earlier layout")

# Check that the level's own views were written from this database
if args.abstract:
    if digest(copies["final.odb"]) not in stamp_sums(copies["stamps/abstract.sha"]):
        fail(f"{level}: the abstract stamp does not hold the sum of final.odb, so the views are of another layout")
    for name in copies:
        if name.startswith("abstract/"):
            newer(name, "stamps/abstract.sha", "so the abstract stage is running or failed")

# Check that the level was built with the block's present views
if args.block_views:
    newer("final.odb", "stamps/floorplan.sha", "so the level is being built again on new block views")
    built_with = stamp_sums(copies["stamps/floorplan.sha"])
    for name in sorted(os.listdir(args.block_views)):
        path = os.path.join(args.block_views, name)
        if name.endswith((".lef", ".lib")) and digest(path) not in built_with:
            fail(f"{level}: the floorplan stamp does not hold the sum of {path}, so the level was built with other block views")

# Check that sign-off extracted this layout
try:
    with open(copies["signoff/report.json"]) as handle:
        report = json.load(handle)
except ValueError:
    fail(f"{level}: {sources['signoff/report.json']} can't be read")
    report = {}
def_sums = [value for key, value in report.get("inputs", {}).items() if key.endswith(signoff_def)]
if not def_sums:
    fail(f"{level}: {sources['signoff/report.json']} names no {signoff_def} among its inputs")
elif def_sums[0] != digest(copies["final.def"]):
    fail(f"{level}: sign-off's parasitics in {args.signoff} were extracted from another final.def, run its sign-off again")
for corner in corners:
    with open(copies[f"signoff/parasitics/{corner}.spef"], errors="replace") as handle:
        header = handle.read(4096)
    if f'*DESIGN "{level}"' not in header:
        fail(f"{level}: {sources[f'signoff/parasitics/{corner}.spef']} is not a SPEF of {level}")
print(f"views inputs: {level}, sign-off run {report.get('name', 'unnamed')} with verdict {report.get('verdict', 'unknown')}")

if failures:
    print(f"views inputs: {level} failed, problems: {len(failures)}")
    sys.exit(1)
print(f"views inputs: {level} passed, the flow's views, its GDS and sign-off's parasitics are of one layout")
