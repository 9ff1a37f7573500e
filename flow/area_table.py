#!/usr/bin/env python3
"""Cell area by class of a detector layout and its synthesized netlist.

Reads the cell lists that flow/area_dump.tcl writes (one per netlist and Liberty revision) and prints a table in
reStructuredText: count and area of each class, the cell area on paths with more than 0.2 and 0.4 ns of slow-corner
setup slack on each revision, and the utilization ((cells + macros) / core) with and without spare cells.

Classes, by instance name and master:
  logic by unit        synthesized and rebuilt gates, each given the unit of most of the cells it drives, down to
                       the registers, SRAMs and ports of that unit
  flops                registers (scan flops once replaced)
  clock gates          the engines' integrated clock gates
  clock tree           buffers and inverters of the tree builder (clkbuf*, clkload*)
  setup repair         buffers of setup repair (rebuffer*, split*) and, separately, the area that sizing added to or
                       took from cells that synthesis placed (by name, every repair step together)
  slew and fanout      buffers of the design-rule repair (fanout*, load_slew*, max_length*, wire*)
  hold buffers         hold*, split by the end they pad: SRAM inputs, ports, or register to register
  port buffers         input* and output*
  ties, antenna diodes, spares (spare_*); fill cells are listed and left out of the utilization
"""
import argparse
import collections
import re
import sys

sys.setrecursionlimit(100000)

UNITS = [
    ("engine", r"g_engine\[\d+\]\.u_engine\."),
    ("derotator and sine table", r"g_engine\[\d+\]\.u_nco\."),
    ("best pick", r"u_best\."),
    ("buffer", r"u_buffer\."),
    ("traceback", r"u_traceback\."),
    ("result", r"u_result\."),
    ("BIST", r"u_bist\."),
]
UNIT_NAMES = [name for name, _ in UNITS] + ["the rest"]
REGISTER_MASTER = re.compile(r"^sg13g2_(s?dfr|sdf|df|dll|dlh)")
FLOP_REGISTER_MASTER = re.compile(r"^sg13g2_s?df")


def clean(name):
    return name.replace("\\", "")


def read_dump(path):
    cells = {}
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("# instance master area slack loads"):
            sys.exit(f"area table: {path} is not a cell list of flow/area_dump.tcl")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                sys.exit(f"area table: {path} line {number} has {len(fields)} fields")
            name, master, area, slack = fields[:4]
            loads = [clean(load) for load in fields[4:]]
            cells[clean(name)] = {
                "master": master,
                "area": float(area),
                "slack": None if slack == "NA" else float(slack),
                "loads": loads,
            }
    if not cells:
        sys.exit(f"area table: {path} holds no cells")
    return cells


def unit_of_name(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "the rest"


def base_class(name, master):
    """Class by name and master alone; logic is refined later."""
    if master.startswith("RM_IHPSG13_"):
        return "macro"
    if name.startswith("FILLER") or "_fill_" in master:
        return "fill"
    if name.startswith("spare_"):
        return "spares"
    if "antenna" in master:
        return "antenna diodes"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "ties"
    if "gcp" in master:
        return "clock gates"
    if name.startswith(("clkbuf_", "clkload")):
        return "clock tree"
    if REGISTER_MASTER.match(master):
        return "flops"
    if re.match(r"^(input|output)\d+$", name):
        return "port buffers"
    if re.match(r"^hold\d+$", name):
        return "hold buffers"
    if re.match(r"^(rebuffer|split)\d+$", name):
        return "setup repair buffers"
    if re.match(r"^(fanout|load_slew|max_length|wire)\d+$", name):
        return "slew and fanout buffers"
    return "logic"


def classify(cells):
    """Return {name: class} with logic split by unit and hold buffers by their end."""
    classes = {name: base_class(name, cell["master"]) for name, cell in cells.items()}
    drivers = collections.defaultdict(list)
    for name, cell in cells.items():
        for load in cell["loads"]:
            if not load.startswith("port:"):
                drivers[load.rsplit("/", 1)[0]].append(name)

    # Unit of each cell: fixed for registers and SRAMs by name, else the unit of most of its loads
    units = {}

    def unit(name, stack=frozenset()):
        if name in units:
            return units[name]
        cls = classes.get(name)
        if cls in ("flops", "macro"):
            units[name] = unit_of_name(name)
            return units[name]
        if name in stack:
            return None
        votes = collections.Counter()
        for load in cells[name]["loads"]:
            if load.startswith("port:"):
                votes["the rest"] += 1
                continue
            load_name = load.rsplit("/", 1)[0]
            if load_name in cells:
                load_unit = unit(load_name, stack | {name})
                if load_unit:
                    votes[load_unit] += 1
        units[name] = votes.most_common(1)[0][0] if votes else unit_of_name(name)
        return units[name]

    def visit(start, neighbours):
        """Depth-first walk from start, calling neighbours(name) once for each cell reached."""
        seen = set()
        stack = [start]
        while stack:
            current = stack.pop()
            if current not in seen:
                seen.add(current)
                stack.extend(neighbours(current))

    # Where a hold buffer sits: follow its chain forward to the end it pads, and back to the port it may start at
    def hold_end(name):
        ends = set()

        def forward(current):
            chain = []
            for load in cells[current]["loads"]:
                if load.startswith("port:"):
                    ends.add("ports")
                    continue
                load_name = load.rsplit("/", 1)[0]
                cls = classes.get(load_name)
                if cls == "port buffers":
                    ends.add("ports")
                elif cls == "hold buffers":
                    chain.append(load_name)
                elif cls == "macro":
                    ends.add("SRAM inputs")
                else:
                    ends.add("register to register")
            return chain

        def backward(current):
            chain = []
            for driver in drivers.get(current, []):
                cls = classes.get(driver)
                if cls == "port buffers" and driver.startswith("input"):
                    ends.add("ports")
                elif cls == "hold buffers":
                    chain.append(driver)
            return chain

        visit(name, forward)
        visit(name, backward)
        for end in ("SRAM inputs", "ports", "register to register"):
            if end in ends:
                return end
        return "register to register"

    result = {}
    for name, cls in classes.items():
        if cls == "logic":
            result[name] = f"logic: {unit(name)}"
        elif cls == "hold buffers":
            result[name] = f"hold buffers: {hold_end(name)}"
        else:
            result[name] = cls
    return result


ROWS = (
    [f"logic: {unit}" for unit in UNIT_NAMES]
    + ["flops", "clock gates", "clock tree", "setup repair buffers", "slew and fanout buffers",
       "hold buffers: SRAM inputs", "hold buffers: ports", "hold buffers: register to register",
       "port buffers", "ties", "antenna diodes", "spares"]
)


def tally(cells, classes):
    count = collections.Counter()
    area = collections.Counter()
    for name, cell in cells.items():
        cls = classes[name]
        count[cls] += 1
        area[cls] += cell["area"]
    return count, area


def sizing(synth, routed, classes):
    """Area that sizing added and took on cells of the synthesized netlist, logic and flops apart."""
    up = collections.Counter()
    down = collections.Counter()
    for name, cell in routed.items():
        if name not in synth:
            continue
        cls = classes[name]
        kind = "flops" if cls == "flops" else "logic" if cls.startswith("logic") else None
        if kind is None:
            continue
        before = synth[name]["area"]
        if kind == "flops":
            # A scan flop of the same drive as the synthesized flop is scan, not sizing.
            drive = re.sub(r"^sg13g2_s?", "", synth[name]["master"])
            if re.sub(r"^sg13g2_s?", "", cell["master"]) == drive:
                continue
            scan_twin = synth[name]["master"].replace("sg13g2_", "sg13g2_s", 1)
            before = master_area.get(scan_twin, before)
        delta = cell["area"] - before
        if delta > 0:
            up[kind] += delta
        elif delta < 0:
            down[kind] += -delta
    return up, down


master_area = {}


def slack_area(cells, classes, threshold):
    total = 0.0
    for name, cell in cells.items():
        cls = classes[name]
        if cls in ("fill", "macro", "spares"):
            continue
        if cell["slack"] is not None and cell["slack"] > threshold:
            total += cell["area"]
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", nargs=2, metavar=("REV013", "REV014"), required=True,
                        help="cell lists of the synthesized netlist on Liberty revisions 0.1.3 and 0.1.4")
    parser.add_argument("--routed", nargs=2, metavar=("REV013", "REV014"), required=True,
                        help="cell lists of the routed layout on Liberty revisions 0.1.3 and 0.1.4")
    parser.add_argument("--core-area", type=float, required=True, help="core area in um2")
    parser.add_argument("--label", default="routed", help="name of the routed column")
    parser.add_argument("--source", default="", help="what the lists were made from, for the heading")
    args = parser.parse_args()

    synth = [read_dump(path) for path in args.synth]
    routed = [read_dump(path) for path in args.routed]
    for lists in (synth, routed):
        if set(lists[0]) != set(lists[1]):
            sys.exit("area table: the two revisions' lists hold different cells")
    for lists in (synth, routed):
        for cell in lists[0].values():
            master_area[cell["master"]] = cell["area"]

    synth_classes = classify(synth[0])
    routed_classes = classify(routed[0])
    synth_count, synth_area = tally(synth[0], synth_classes)
    routed_count, routed_area = tally(routed[0], routed_classes)
    unknown = (set(synth_count) | set(routed_count)) - set(ROWS) - {"fill", "macro"}
    if unknown:
        sys.exit(f"area table: classes without a row: {sorted(unknown)}")
    up, down = sizing(synth[0], routed[0], routed_classes)

    print("..")
    print("   Generated by flow/area_table.py from the cell lists of flow/area_dump.tcl"
          + (f" ({args.source})" if args.source else "") + ".")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print(f"   * - Class\n     - Synthesized cells\n     - Synthesized um2\n     - {args.label.capitalize()} cells\n"
          f"     - {args.label.capitalize()} um2\n     - Change um2")

    def row(label, c0, a0, c1, a1):
        print(f"   * - {label}\n     - {c0:,}\n     - {a0:,.0f}\n     - {c1:,}\n     - {a1:,.0f}\n"
              f"     - {a1 - a0:+,.0f}")

    std_synth = std_routed = 0.0
    for cls in ROWS:
        row(cls, synth_count[cls], synth_area[cls], routed_count[cls], routed_area[cls])
        std_synth += synth_area[cls]
        std_routed += routed_area[cls]
    print(f"   * - sizing of synthesized logic, up / down\n     - \n     - \n     - \n"
          f"     - +{up['logic']:,.0f} / -{down['logic']:,.0f}\n     - {up['logic'] - down['logic']:+,.0f}")
    print(f"   * - sizing of flops, up / down\n     - \n     - \n     - \n"
          f"     - +{up['flops']:,.0f} / -{down['flops']:,.0f}\n     - {up['flops'] - down['flops']:+,.0f}")
    row("standard cells", sum(synth_count[c] for c in ROWS), std_synth,
        sum(routed_count[c] for c in ROWS), std_routed)
    row("SRAMs", synth_count["macro"], synth_area["macro"], routed_count["macro"], routed_area["macro"])
    row("fill (not counted)", synth_count["fill"], synth_area["fill"], routed_count["fill"], routed_area["fill"])
    core = args.core_area
    spares = routed_area["spares"]
    print()
    print(f"Utilization ((cells + macros) / core of {core:,.0f} um2): synthesized "
          f"{(std_synth + synth_area['macro']) / core:.1%}; {args.label} {(std_routed + routed_area['macro']) / core:.1%} "
          f"with spare cells, {(std_routed - spares + routed_area['macro']) / core:.1%} without.")
    print()
    print("Standard-cell area on paths with more than 0.2 and 0.4 ns of setup slack at the slow corner "
          "(worst slack at each cell's outputs; spare, fill and untimed cells left out):")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Netlist\n     - Liberty\n     - Worst slack ns\n     - Over 0.2 ns um2\n     - Over 0.4 ns um2\n"
          "     - Untimed um2")
    for label, lists, classes in (("synthesized (ideal clocks, no wires)", synth, synth_classes),
                                  (f"{args.label} (extracted wires)", routed, routed_classes)):
        for revision, cells in zip(("0.1.3", "0.1.4"), lists):
            untimed = sum(cell["area"] for name, cell in cells.items()
                          if cell["slack"] is None and classes[name] not in ("fill", "macro", "spares"))
            worst = min(cell["slack"] for cell in cells.values() if cell["slack"] is not None)
            print(f"   * - {label}\n     - {revision}\n     - {worst:+.3f}\n     - {slack_area(cells, classes, 0.2):,.0f}\n"
                  f"     - {slack_area(cells, classes, 0.4):,.0f}\n     - {untimed:,.0f}")


if __name__ == "__main__":
    main()
