#!/usr/bin/env python3
"""Cell counts of a gate netlist."""

import re
import sys
from collections import Counter

KINDS = [
    ("scan flops", re.compile(r"^sg13g2_sdf")),
    ("flops", re.compile(r"^sg13g2_df")),
    ("latches", re.compile(r"^sg13g2_dl[hl]")),
    ("clock gates", re.compile(r"^sg13g2_s?lgcp")),
    ("buffers", re.compile(r"^sg13g2_buf_")),
    ("delay cells", re.compile(r"^sg13g2_dlygate")),
    ("inverters", re.compile(r"^sg13g2_inv_")),
    ("tie cells", re.compile(r"^sg13g2_tie")),
    ("SRAM macros", re.compile(r"^RM_IHPSG13_")),
    ("detector instances", re.compile(r"^msdd_detector$")),
]


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as lib:
            for line in lib:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_instances(path, top):
    masters = Counter()
    inside = False
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        found = re.match(r"module\s+(\S+?)\s*[(#]", statement)
        if found:
            inside = found.group(1) == top
            continue
        if statement.startswith("endmodule"):
            inside = False
            statement = statement[len("endmodule"):].strip()
            found = re.match(r"module\s+(\S+?)\s*[(#]", statement)
            inside = bool(found) and found.group(1) == top
            continue
        if not inside:
            continue
        found = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if found and found.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
            masters[found.group(1)] += 1
    return masters


def main():
    netlist, top, output = sys.argv[1:4]
    areas = read_areas(sys.argv[4:])
    masters = read_instances(netlist, top)

    # Sort masters into kinds
    rows = Counter()
    row_area = Counter()
    for master, count in masters.items():
        kind = next((name for name, pattern in KINDS if pattern.match(master)), "logic")
        rows[kind] += count
        row_area[kind] += count * areas.get(master, 0.0)

    hard = ("SRAM macros", "detector instances")
    cells = sum(count for kind, count in rows.items() if kind not in hard)
    cell_area = sum(area for kind, area in row_area.items() if kind not in hard)
    macro_area = row_area["SRAM macros"]

    # Write the table
    lines = [f"{'kind':<20} {'count':>8} {'area_um2':>12}"]
    for kind in [name for name, _ in KINDS] + ["logic"]:
        lines.append(f"{kind:<20} {rows[kind]:>8} {row_area[kind]:>12.1f}")
    lines.append(f"{'standard cells':<20} {cells:>8} {cell_area:>12.1f}")
    lines.append(f"{'registers':<20} {rows['flops'] + rows['scan flops']:>8}")
    lines.append(f"{'macro area':<20} {'':>8} {macro_area:>12.1f}")
    missing = sorted(m for m in masters if m not in areas and not re.match(r"msdd_detector$", m))
    if missing:
        lines.append("no area for: " + " ".join(missing))
    with open(output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
