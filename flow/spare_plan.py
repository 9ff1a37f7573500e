# Spare module plan

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the released routed DEF")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--reach", type=float, required=True, help="distance in um that the plan keeps to")
parser.add_argument("--halo", type=float, required=True)
parser.add_argument("--channel", type=float, required=True)
parser.add_argument("--margin", type=float, required=True, help="clearance in um of a module centre from a halo or channel")
parser.add_argument("--grid", type=float, default=20.0)
parser.add_argument("--run", type=float, default=18.0, help="shortest free run in um that counts as room for a flip-flop")
parser.add_argument("--runs", type=int, default=4, help="free runs that a centre needs within the room box")
parser.add_argument("--room-x", type=float, default=60.0)
parser.add_argument("--room-y", type=float, default=40.0)
parser.add_argument("--tcl", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    print(f"spare plan: {message}")
    sys.exit(1)


# Read cell sizes and classes
sizes = {}
classes = {}
for path in args.lef:
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        kind = re.search(r"CLASS (\w+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            classes[match.group(1)] = kind.group(1) if kind else "CORE"

# Read the placed components
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = text.index("\nCOMPONENTS")
components = text[start:text.index("END COMPONENTS", start)].split(";")[1:-1]
registers = []
cells = []
macros = []
fillers = {}
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
for entry in components:
    match = pattern.search(entry)
    if not match:
        if entry.strip():
            fail(f"cannot read component '{entry.strip()[:80]}'")
        continue
    name, master, _, x, y, orient = match.groups()
    if master not in sizes:
        fail(f"no LEF size for {master} of {name}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    if classes[master] == "BLOCK":
        macros.append((name, master, x0, y0, x0 + width, y0 + height))
        continue
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        fillers.setdefault(y0, []).append((x0, x0 + width))
        continue
    centre = (x0 + width / 2, y0 + height / 2)
    cells.append(centre)
    if re.match(r"sg13g2_.*df", master):
        registers.append((name, centre))
print(f"spare plan: {len(registers)} registers, {len(cells)} cells, {len(macros)} macros")
if not registers:
    fail("no register found")

# Keep-out areas: SRAM halos, hardened blocks and narrow channels between macros
keepout = []
for name, master, x0, y0, x1, y1 in macros:
    grow = args.halo if master.startswith("RM_IHPSG13") else 0.0
    keepout.append((x0 - grow, y0 - grow, x1 + grow, y1 + grow))
for i, first in enumerate(macros):
    for second in macros[i + 1:]:
        ax0, ay0, ax1, ay1 = first[2:]
        bx0, by0, bx1, by1 = second[2:]
        if min(ax1, bx1) > max(ax0, bx0):
            gap_low, gap_high = sorted([(ay1, by0), (by1, ay0)], key=lambda pair: pair[1] - pair[0])[-1]
            if 0 < gap_high - gap_low < args.channel:
                keepout.append((max(ax0, bx0), gap_low, min(ax1, bx1), gap_high))
        if min(ay1, by1) > max(ay0, by0):
            gap_low, gap_high = sorted([(ax1, bx0), (bx1, ax0)], key=lambda pair: pair[1] - pair[0])[-1]
            if 0 < gap_high - gap_low < args.channel:
                keepout.append((gap_low, max(ay0, by0), gap_high, min(ay1, by1)))


def allowed(x, y):
    margin = args.margin
    return not any(x0 - margin < x < x1 + margin and y0 - margin < y < y1 + margin for x0, y0, x1, y1 in keepout)


# Free runs of sites, where fillers stand in the released layout
runs = []
for y, spans in fillers.items():
    spans.sort()
    low, high = spans[0]
    for x0, x1 in spans[1:]:
        if x0 - high < 1e-3:
            high = x1
        else:
            runs.append((low, high, y))
            low, high = x0, x1
    runs.append((low, high, y))
long_runs = [(x0, x1, y) for x0, x1, y in runs if x1 - x0 >= args.run]


def roomy(x, y):
    found = sum(1 for x0, x1, ry in long_runs if abs((x0 + x1) / 2 - x) <= args.room_x and abs(ry - y) <= args.room_y)
    return found >= args.runs


# Candidate centres on a grid where standard cells stand and free runs leave room for a module
candidates = sorted({(round(x / args.grid) * args.grid, round(y / args.grid) * args.grid) for x, y in cells})
candidates = [point for point in candidates if allowed(*point) and roomy(*point)]
print(f"spare plan: {len(candidates)} candidate centres on a {args.grid:g} um grid")

# Cover every register, densest area first
by_x = sorted(range(len(registers)), key=lambda index: registers[index][1][0])
coverage = []
for cx, cy in candidates:
    mask = 0
    for index in by_x:
        rx, ry = registers[index][1]
        if rx < cx - args.reach:
            continue
        if rx > cx + args.reach:
            break
        if abs(rx - cx) + abs(ry - cy) <= args.reach:
            mask |= 1 << index
    coverage.append(mask)
uncovered = (1 << len(registers)) - 1
modules = []
while uncovered:
    best = max(range(len(candidates)), key=lambda index: ((coverage[index] & uncovered).bit_count(), -index))
    gained = (coverage[best] & uncovered).bit_count()
    if gained == 0:
        left = [registers[index][0] for index in range(len(registers)) if uncovered >> index & 1]
        fail(f"{len(left)} registers out of reach of every allowed centre, first {left[0]}")
    uncovered &= ~coverage[best]
    modules.append((candidates[best], gained))
print(f"spare plan: {len(modules)} modules cover all {len(registers)} registers within {args.reach:g} um")

# Write the plan
with open(args.tcl, "w") as out:
    out.write("# Spare module centres, written by flow/spare_plan.py\n")
    out.write("set spare_modules {\n")
    for index, ((x, y), _) in enumerate(modules):
        out.write(f"  {{m{index:02d} {x:.2f} {y:.2f}}}\n")
    out.write("}\n")
    out.write("set spare_keepout {\n")
    for x0, y0, x1, y1 in keepout:
        out.write(f"  {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}\n")
    out.write("}\n")
with open(args.report, "w") as out:
    out.write(f"registers {len(registers)}\nreach {args.reach:g} um\nmodules {len(modules)}\n")
    out.write("module  x um  y um  registers first covered\n")
    for index, ((x, y), gained) in enumerate(modules):
        out.write(f"m{index:02d}  {x:.2f}  {y:.2f}  {gained}\n")
