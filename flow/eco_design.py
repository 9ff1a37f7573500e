#!/usr/bin/env python3
# Design description of the patched sources
#
# Writes the design description of the patched copy with its source, bench, spec and model paths moved into
# the copy, so that the ECO's sign-off reads the patched files. Constraints and flow settings keep their paths.

import json
import sys


def moved(path, root):
    return f"{root}/{path}"


def main():
    source, root, target = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, root) for path in design["files"]]
    design["inc"] = [moved(path, root) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, root) for path in bench.get(key, [])]
    for key in ("spec", "model"):
        design[key] = moved(design[key], root)
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco design: {target} from {source}, sources in {root}")


if __name__ == "__main__":
    main()
