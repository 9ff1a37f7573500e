#!/usr/bin/env python3
"""Compare a block's abstract with the released one: outline, pins and obstructions must be equal.

Reads two LEF files of the same macro. The macro's class and size, every pin's direction, use and port shapes
(layer and rectangle), and every obstruction shape must be the same in both; antenna figures, which follow the
block's inside wiring, are counted and listed as differing but not judged. Exits 1 on any difference, on a file
that cannot be read, or on a macro with no pins.
"""
import argparse
import re
import sys


def parse(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"abstract check: cannot read {path}: {error}")
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"abstract check: no macro {macro} in {path}")
    body = match.group(1)
    result = {"pins": {}, "obs": [], "antenna": {}}
    for key in ("CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY"):
        found = re.search(rf"^\s*{key} (.*?) ;", body, re.M)
        result[key] = found.group(1).split() if found else None
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        shapes = []
        layer = None
        for port in re.finditer(r"PORT(.*?)END", pin_body, re.S):
            for line in port.group(1).splitlines():
                line = line.strip()
                if line.startswith("LAYER"):
                    layer = line.split()[1]
                elif line.startswith(("RECT", "POLYGON")):
                    shapes.append((layer, tuple(round(float(v), 4) for v in line.rstrip(" ;").split()[1:])))
                elif line and not line.startswith(("CLASS", "#")):
                    sys.exit(f"abstract check: {path}, pin {name}: unread line '{line}'")
        info = {
            "DIRECTION": re.search(r"DIRECTION (\S+) ;", pin_body),
            "USE": re.search(r"USE (\S+) ;", pin_body),
        }
        result["pins"][name] = {
            "direction": info["DIRECTION"].group(1) if info["DIRECTION"] else None,
            "use": info["USE"].group(1) if info["USE"] else None,
            "shapes": sorted(shapes),
        }
        result["antenna"][name] = sorted(re.findall(r"^\s*(ANTENNA\S+ .*?) ;", pin_body, re.M))
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith(("RECT", "POLYGON")):
                result["obs"].append((layer, tuple(round(float(v), 4) for v in line.rstrip(" ;").split()[1:])))
            elif line:
                sys.exit(f"abstract check: {path}, obstructions: unread line '{line}'")
    result["obs"].sort()
    if not result["pins"]:
        sys.exit(f"abstract check: {path} holds no pins for {macro}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="the released abstract")
    parser.add_argument("--new", required=True, help="the abstract to check")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()
    old = parse(args.released, args.macro)
    new = parse(args.new, args.macro)
    faults = []
    for key in ("CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY"):
        if old[key] != new[key]:
            faults.append(f"{key} {' '.join(old[key] or ['none'])} became {' '.join(new[key] or ['none'])}")
    for name in sorted(set(old["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            faults.append(f"pin {name} is missing")
            continue
        if name not in old["pins"]:
            faults.append(f"pin {name} is new")
            continue
        for field in ("direction", "use", "shapes"):
            if old["pins"][name][field] != new["pins"][name][field]:
                faults.append(f"pin {name}: {field} {old['pins'][name][field]} became {new['pins'][name][field]}")
    if old["obs"] != new["obs"]:
        gone = sorted(set(old["obs"]) - set(new["obs"]))
        added = sorted(set(new["obs"]) - set(old["obs"]))
        faults.append(f"obstructions differ: {len(gone)} shapes gone (first {gone[:2]}), {len(added)} new "
                      f"(first {added[:2]})")
    antenna = [name for name in old["antenna"] if name in new["antenna"] and old["antenna"][name] != new["antenna"][name]]
    print(f"abstract check: {len(new['pins'])} pins, {len(new['obs'])} obstruction shapes, size "
          f"{' '.join(new['SIZE'] or [])}; {len(antenna)} pins differ in antenna figures only (not judged)")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"abstract check: FAIL, {len(faults)} differences between {args.new} and {args.released}")
        return 1
    print(f"abstract check: PASS, {args.new} has the pins and obstructions of {args.released}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
