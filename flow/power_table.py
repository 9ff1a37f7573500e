#!/usr/bin/env python3
# Power by unit of a routed level

import argparse
import csv
import json
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

# Units of each level, in table order
# Patterns match the start of an instance name. A register is matched on its name without the suffix that
# synthesis adds ($_DFF_...).
LEVELS = {
    "detector": {
        "module": "msdd_detector",
        "units": [
            ("engine", [r"g_engine\[\d+\]\.u_engine\."]),
            ("NCO", [r"g_engine\[\d+\]\.u_nco\."]),
            ("engine clock gates", [r"g_engine\[\d+\]\.u_clock_gate\."]),
            ("sample buffer", [r"u_buffer\."]),
            ("traceback", [r"u_traceback\."]),
            ("best", [r"u_best\."]),
            ("result", [r"u_result\."]),
            ("sequencer", [r"(state|phase|run_count|engine_enable|step_first)(\[|$)"]),
            ("burst configuration and descriptor", [r"(doppler_base|doppler_delta|forget|burst_desc)(\[|$)"]),
            ("port registers", [r"(sample_valid|sample_first|sample_last|sample_data|sample_desc|bist_request"
                                r"|smp_free|bist_done|bist_fail)(\[|$)"]),
            ("BIST", [r"u_bist\."]),
            ("reset synchronizer", [r"u_reset_sync\."]),
        ],
        "named_groups": ["sequencer", "burst configuration and descriptor", "port registers"],
        "blocks": {},
    },
    "top": {
        "module": "msdd_top",
        "units": [
            ("queue", [r"u_queue\."]),
            ("ingest", [r"u_ingest\."]),
            ("dispatch", [r"u_dispatch\."]),
            ("bus stages", [r"g_stage\[\d+\]\."]),
            ("collector", [r"u_collect\."]),
            ("APB and CDC", [r"u_apb\.", r"u_regs\.", r"u_cdc\.", r"u_bist_pin\."]),
            ("mode", [r"u_mode\."]),
            ("BIST", [r"u_bist\."]),
            ("reset synchronizers", [r"u_core_reset\.", r"u_apb_reset\.", r"u_east_reset\."]),
        ],
        "named_groups": [],
        "blocks": {"msdd_detector": "detectors"},
    },
}

CLOCK_TREE = "clock tree"
SPARES = "spares"
OTHER = "other"
UNASSIGNED = "unassigned"
FIXED_ROWS = [CLOCK_TREE, SPARES, OTHER, UNASSIGNED]

# Cells by name and master
SPARE_NAME = re.compile(r"spare_")
CLOCK_TREE_NAME = re.compile(r"(clkbuf|clkload|clkinv|cts_)")
PORT_BUFFER_NAME = re.compile(r"(input|output)\d+$")
PHYSICAL_MASTER = re.compile(r"sg13g2_(fill|decap|tap)")
ANTENNA_MASTER = re.compile(r"sg13g2_antenna")
TIE_MASTER = re.compile(r"sg13g2_tie(hi|lo)$")
REGISTER_MASTER = re.compile(r"sg13g2_(s?df|dl[hl])")
LATCH_MASTER = re.compile(r"sg13g2_dl[hl]")
CLOCK_GATE_MASTER = re.compile(r"sg13g2_s?lgcp")
BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv|dlygate)")
STD_PREFIX = "sg13g2_"

# Pins
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK", "clk", "pclk"}
LATCH_CLOCK_PINS = {"GATE", "GATE_N"}

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUM_TOLERANCE = 0.005
COLUMNS = ("internal", "switching", "leakage", "total")


def progress(message):
    print(f"power table: {message}", file=sys.stderr, flush=True)


def fail(message):
    print(f"power table: FAIL: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def check_file(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    if os.path.getsize(path) == 0:
        fail(f"{what} {path} is empty")


# Instances file
def read_instances(path):
    check_file(path, "instances file")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            fail(f"{path} line 1 is not the header {' '.join(TSV_HEADER)}: {' '.join(header)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TSV_HEADER) or not fields[0] or not fields[1]:
                fail(f"{path} line {number} can't be read ({len(fields)} fields): {line.strip()[:120]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} holds a value that is not a number: {line.strip()[:120]}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number} holds a power that is not finite: {line.strip()[:120]}")
            internal, switching, leakage, total = values
            # Allow for rounding, because the power check sums in single precision
            if abs(internal + switching + leakage - total) > 1e-5 * total + 1e-15:
                fail(f"{path} line {number}: total {total:g} W is not the sum of its parts")
            if fields[0] in rows:
                fail(f"{path} line {number} repeats instance {fields[0]}")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_report(path):
    check_file(path, "report")
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        power = {column: float(figures[f"{column}_power_mw" if column != "total" else "power_mw"])
                 for column in COLUMNS}
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        fail(f"{path} is not a sign-off report with power figures ({error!r})")
    return report, power


# Netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.ranges = {}
        self.aliases = {}


def parse_netlist(path, module):
    check_file(path, "netlist")
    with open(path) as handle:
        text = COMMENT.sub("", handle.read())
    start = re.search(r"\bmodule\s+%s\b" % re.escape(module), text)
    if not start:
        fail(f"{path} holds no module {module}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"{path}: module {module} has no endmodule")
    tokens = TOKEN.findall(text[start.end():end])
    netlist = Netlist()

    # Split the module body at semicolons
    statement = []
    header = True
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if statement and not header:
            try:
                read_statement(netlist, statement, path)
            except (IndexError, ValueError):
                fail(f"{path}: can't read the statement {' '.join(statement)[:100]}")
        header = False
        statement = []
    if statement:
        fail(f"{path}: module {module} ends in a statement without a semicolon")
    return netlist


def read_range(statement, index):
    if index < len(statement) and statement[index] == "[":
        high, low = int(statement[index + 1]), int(statement[index + 3])
        return (high, low), index + 5
    return None, index


def bits(name, bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def net_bits(netlist, tokens):
    """Net bits of a connection expression, constants left out."""
    result = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if token[0].isdigit() or token[0] == "'":
            index += 1
            continue
        name = token.lstrip("\\")
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            if tokens[index + 3] == ":":
                result.extend(bits(name, (int(tokens[index + 2]), int(tokens[index + 4]))))
                index += 6
            else:
                result.append(f"{name}[{tokens[index + 2]}]")
                index += 4
            continue
        if name in netlist.ranges:
            result.extend(bits(name, netlist.ranges[name]))
        else:
            result.append(name)
        index += 1
    return [netlist.aliases.get(bit, bit) for bit in result]


def read_statement(netlist, statement, path):
    keyword = statement[0]
    if keyword in DECLARATIONS:
        bounds, index = read_range(statement, 1)
        for name in statement[index:]:
            if name == ",":
                continue
            name = name.lstrip("\\")
            if bounds:
                netlist.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                for bit in bits(name, bounds) if bounds else [name]:
                    netlist.ports[bit] = keyword
        return
    if keyword == "assign":
        equal = statement.index("=")
        left = net_bits(netlist, statement[1:equal])
        right = net_bits(netlist, statement[equal + 1:])
        if len(left) != len(right):
            fail(f"{path}: assign {' '.join(statement[1:])[:80]} joins nets of different widths")
        for target, source in zip(left, right):
            netlist.aliases[target] = source
        return

    # Cell instance
    master = keyword
    index = 1
    if statement[index] == "#":
        depth = 0
        while True:
            index += 1
            depth += {"(": 1, ")": -1}.get(statement[index], 0)
            if depth == 0:
                break
        index += 1
    name = statement[index].lstrip("\\")
    if statement[index + 1] != "(":
        fail(f"{path}: can't read instance statement {' '.join(statement)[:80]}")
    pins = []
    index += 2
    while index < len(statement) - 1:
        if statement[index] == ",":
            index += 1
            continue
        if statement[index] != "." or statement[index + 2] != "(":
            fail(f"{path}: instance {name} has a connection that is not by name")
        pin = statement[index + 1]
        depth = 0
        close = index + 2
        while True:
            depth += {"(": 1, ")": -1}.get(statement[close], 0)
            if depth == 0:
                break
            close += 1
        pins.append((pin, net_bits(netlist, statement[index + 3:close])))
        index = close + 1
    if name in netlist.masters:
        fail(f"{path}: instance {name} appears twice")
    netlist.masters[name] = master
    netlist.pins[name] = pins


class Graph:
    """Drivers and loads of every net, with the pin each cell has on it."""

    def __init__(self, netlist):
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        macro_pins = []
        for name, pins in netlist.pins.items():
            standard = netlist.masters[name].startswith(STD_PREFIX)
            for pin, nets in pins:
                if not standard:
                    macro_pins.append((name, pin, nets))
                    continue
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.add_driver(net, name, pin)
                    else:
                        self.add_load(net, name, pin)

        # Take a macro pin as an output where nothing else drives its net, because no Liberty is read here
        driven = set(self.drivers) | {net for net, direction in netlist.ports.items() if direction == "input"}
        for name, pin, nets in macro_pins:
            for net in nets:
                if net in driven:
                    self.add_load(net, name, pin)
                else:
                    self.add_driver(net, name, pin)

    def add_driver(self, net, name, pin):
        self.drivers[net].append((name, pin))
        self.outputs[name].append(net)

    def add_load(self, net, name, pin):
        self.loads[net].append((name, pin))
        self.inputs[name].append((pin, net))

    def fanout(self, name):
        for net in self.outputs.get(name, ()):
            yield from self.loads.get(net, ())

    def fanin(self, name):
        for _, net in self.inputs.get(name, ()):
            yield from self.drivers.get(net, ())


# Classes by name and master
def register_name(name):
    return name.split("$", 1)[0]


def group_name(name):
    return re.sub(r"(\[\d+\])+$", "", register_name(name))


class Rules:
    def __init__(self, level):
        self.units = [(unit, [re.compile(pattern) for pattern in patterns]) for unit, patterns in
                      LEVELS[level]["units"]]
        self.blocks = LEVELS[level]["blocks"]
        self.rows = [unit for unit, _ in self.units] + sorted(set(self.blocks.values())) + FIXED_ROWS

    def unit_of_name(self, name):
        for unit, patterns in self.units:
            if any(pattern.match(register_name(name)) for pattern in patterns):
                return unit
        return None


def is_clock_pin(master, pin):
    return pin in CLOCK_PINS or (pin in LATCH_CLOCK_PINS and bool(LATCH_MASTER.match(master)))


def classify(netlist, graph, rules):
    """Return the unit of every cell that has one by name or master, and the kinds of the rest."""
    masters = netlist.masters
    units = {}
    kinds = {}
    for name, master in masters.items():
        if SPARE_NAME.match(name):
            units[name], kinds[name] = SPARES, "spare"
        elif PHYSICAL_MASTER.match(master) or ANTENNA_MASTER.match(master) or TIE_MASTER.match(master):
            units[name], kinds[name] = OTHER, "physical"
        elif master in rules.blocks:
            units[name], kinds[name] = rules.blocks[master], "block"
        elif PORT_BUFFER_NAME.match(name):
            units[name], kinds[name] = OTHER, "port buffer"
        elif CLOCK_GATE_MASTER.match(master):
            kinds[name] = "clock gate"
            unit = rules.unit_of_name(name)
            if unit:
                units[name] = unit
        elif CLOCK_TREE_NAME.match(name):
            units[name], kinds[name] = CLOCK_TREE, "clock buffer"
        elif REGISTER_MASTER.match(master) or not master.startswith(STD_PREFIX):
            kinds[name] = "register" if master.startswith(STD_PREFIX) else "memory"
            units[name] = rules.unit_of_name(name) or UNASSIGNED
        else:
            unit = rules.unit_of_name(name)
            if unit:
                units[name], kinds[name] = unit, "named logic"
            else:
                kinds[name] = "logic"

    # Find repair buffers that sit on a clock net
    # A buffer or inverter whose every load is a clock pin or another clock-tree cell joins the tree, so that
    # a buffer the repair put on a clock net is not walked as logic.
    changed = True
    while changed:
        changed = False
        for name, kind in kinds.items():
            if kind != "logic" or not BUFFER_MASTER.match(masters[name]):
                continue
            loads = list(graph.fanout(name))
            if loads and all(kinds.get(load) == "clock buffer" or is_clock_pin(masters[load], pin)
                             for load, pin in loads):
                units[name], kinds[name] = CLOCK_TREE, "clock buffer"
                changed = True
    return units, kinds


# Clock tree
def clock_sinks(graph, netlist, kinds, start):
    """Clock pins reached from a cell through clock buffers and clock gates."""
    sinks = set()
    seen = {start}
    stack = [start]
    while stack:
        current = stack.pop()
        for load, pin in graph.fanout(current):
            kind = kinds.get(load)
            if kind == "clock buffer" or (kind == "clock gate" and pin == "CLK"):
                if load not in seen:
                    seen.add(load)
                    stack.append(load)
            elif is_clock_pin(netlist.masters[load], pin):
                sinks.add(load)
    return sinks


def majority(votes, order):
    if not votes:
        return None
    return max(votes, key=lambda unit: (votes[unit], -order.get(unit, len(order))))


def assign_clock_gates(graph, netlist, units, kinds, order):
    for name, kind in kinds.items():
        if kind != "clock gate" or name in units:
            continue
        votes = Counter(units[sink] for sink in clock_sinks(graph, netlist, kinds, name)
                        if kinds[sink] in ("register", "memory", "block"))
        units[name] = majority(votes, order) or CLOCK_TREE


def clock_split(graph, netlist, units, kinds, power):
    """Power of each clock-tree buffer, shared out over the units of the clock pins below it."""
    split = defaultdict(lambda: {"own": 0.0, "shared": 0.0, "buffers": 0, "sinks": 0})
    clocked = Counter()
    for name, kind in kinds.items():
        if units.get(name) != CLOCK_TREE or kind == "clock gate":
            continue
        sinks = clock_sinks(graph, netlist, kinds, name)
        counts = Counter(units[sink] for sink in sinks)
        total = power[name][3] * 1000.0
        if not counts:
            split["(no clock pin reached)"]["own"] += total
            split["(no clock pin reached)"]["buffers"] += 1
            continue
        if len(counts) == 1:
            unit = next(iter(counts))
            split[unit]["own"] += total
            split[unit]["buffers"] += 1
        else:
            for unit, count in counts.items():
                split[unit]["shared"] += total * count / len(sinks)
        for sink in sinks:
            clocked[sink] = 1
    for sink in clocked:
        split[units[sink]]["sinks"] += 1
    return split


# Walk the logic
def reach(names, neighbours, endpoint):
    """Endpoints reached from each cell through other walked cells, as bit sets."""
    walked = set(names)
    successors = {}
    waiting = Counter()
    for name in names:
        following = []
        for other in neighbours(name):
            following.append(other)
            if other in walked:
                waiting[name] += 1
        successors[name] = following

    # Take cells in reverse topological order
    predecessors = defaultdict(list)
    for name, following in successors.items():
        for other in following:
            if other in walked:
                predecessors[other].append(name)
    ready = [name for name in names if waiting[name] == 0]
    masks = {}
    looped = 0
    while True:
        while ready:
            name = ready.pop()
            mask = 0
            for other in successors[name]:
                if other in walked:
                    mask |= masks.get(other, 0)
                else:
                    mask |= endpoint(other) or 0
            masks[name] = mask
            for previous in predecessors[name]:
                waiting[previous] -= 1
                if waiting[previous] == 0:
                    ready.append(previous)
        left = [name for name in names if name not in masks]
        if not left:
            break

        # Break a combinational loop at any one of its cells
        looped += 1
        waiting[left[0]] = 0
        ready.append(left[0])
    return masks, looped


def assign_logic(graph, netlist, units, kinds, order):
    logic = [name for name, kind in kinds.items() if kind == "logic"]
    endpoints = [name for name, kind in kinds.items() if kind in ("register", "memory", "clock gate")]
    bit_of = {name: 1 << index for index, name in enumerate(endpoints)}
    unit_masks = defaultdict(int)
    for name in endpoints:
        unit_masks[units[name]] |= bit_of[name]
    unit_masks.pop(UNASSIGNED, None)

    def forward(name):
        return [load for load, _ in graph.fanout(name)]

    def backward(name):
        return [driver for driver, _ in graph.fanin(name)]

    def endpoint(name):
        return bit_of.get(name, 0)

    def vote(mask):
        votes = {unit: (mask & unit_mask).bit_count() for unit, unit_mask in unit_masks.items()}
        votes = {unit: count for unit, count in votes.items() if count}
        return majority(votes, order)

    progress(f"walking {len(logic):,} logic and repair cells forward to {len(endpoints):,} registers")
    ahead, looped_ahead = reach(logic, forward, endpoint)
    behind_needed = []
    for name in logic:
        unit = vote(ahead[name])
        if unit:
            units[name] = unit
        else:
            behind_needed.append(name)
    # Walk back through port buffers too, so that a hold buffer behind an output buffer finds its register
    progress(f"walking {len(behind_needed):,} cells that reach no register back to the registers driving them")
    port_buffers = [name for name, kind in kinds.items() if kind == "port buffer"]
    behind, looped_behind = reach(logic + port_buffers, backward, endpoint)
    unassigned = []
    for name in behind_needed:
        unit = vote(behind[name])
        units[name] = unit or UNASSIGNED
        if not unit:
            unassigned.append(name)
    if looped_ahead or looped_behind:
        progress(f"broke {looped_ahead + looped_behind} combinational loops")
    return len(behind_needed), unassigned


# Compare instances
def compare_instances(instances, netlist):
    listed = set(instances)
    placed = set(netlist.masters)
    lacking = sorted(name for name in listed - placed)
    unlisted = sorted(name for name in placed - listed)
    excused = [name for name in lacking if PHYSICAL_MASTER.match(instances[name][0])]
    excused += [name for name in unlisted if PHYSICAL_MASTER.match(netlist.masters[name])]
    lacking = [name for name in lacking if not PHYSICAL_MASTER.match(instances[name][0])]
    unlisted = [name for name in unlisted if not PHYSICAL_MASTER.match(netlist.masters[name])]
    if lacking:
        fail(f"the netlist lacks {len(lacking)} of the listed instances: {', '.join(lacking[:10])}")
    if unlisted:
        fail(f"the instances file lacks {len(unlisted)} of the netlist's instances: {', '.join(unlisted[:10])}")
    if excused:
        progress(f"{len(excused)} fill, decap and tap cells are in only one of the netlist and the instances file, "
                 "and carry no power")
    differing = [name for name in listed & placed if instances[name][0] != netlist.masters[name]]
    if differing:
        name = differing[0]
        fail(f"the netlist gives another cell to {len(differing)} listed instances, such as {name} "
             f"({instances[name][0]} against {netlist.masters[name]})")


# Table
def fmt(value, digits=3):
    return f"{value:,.{digits}f}"


def write_table(handle, args, rows, labels, cells, totals, level_totals, report_power, block_notes, split, level):
    digits = {"internal": 3, "switching": 3, "leakage": 5, "total": 3}
    grand = totals["total"]

    print("..", file=handle)
    print(f"   Generated by flow/power_table.py from {args.instances}, {args.report} and {args.netlist}.",
          file=handle)
    print(file=handle)
    print(f".. list-table:: Power by unit of {LEVELS[level]['module']} (mW)", file=handle)
    print("   :header-rows: 1", file=handle)
    print(file=handle)
    print("   * - Unit\n     - Cells\n     - Internal\n     - Switching\n     - Leakage\n     - Total\n     - Share",
          file=handle)

    def line(label, count, values, share):
        cells_text = f"{count:,}" if count is not None else ""
        share_text = f"{share:.1%}" if share is not None else ""
        print(f"   * - {label}\n     - {cells_text}" + "".join(
            f"\n     - {fmt(values[column], digits[column])}" for column in COLUMNS) + f"\n     - {share_text}",
            file=handle)

    for row in rows:
        line(labels[row], cells[row], rows[row], rows[row]["total"] / grand if grand else 0.0)
    if level_totals is not totals:
        line(f"cells of {LEVELS[level]['module']}", sum(cells[row] for row in rows if row not in block_notes),
             level_totals, level_totals["total"] / grand if grand else 0.0)
    line("total", sum(cells.values()), totals, 1.0)
    line("sign-off report", None, report_power, None)
    print(file=handle)
    for row, note in block_notes.items():
        print(note, file=handle)
        print(file=handle)
    if level_totals is not totals:
        print(f"The report's internal, switching and leakage figures cover the cells of "
              f"{LEVELS[level]['module']} alone, and its total includes the blocks.", file=handle)
        print(file=handle)

    # Clock tree split
    tree = rows[CLOCK_TREE]["total"]
    print(f".. list-table:: Clock tree of {LEVELS[level]['module']} by the unit it clocks (mW)", file=handle)
    print("   :header-rows: 1", file=handle)
    print(file=handle)
    print("   * - Unit clocked\n     - Clock pins\n     - Own buffers\n     - Own buffers mW\n"
          "     - Share of shared buffers mW\n     - Total\n     - Share of tree", file=handle)
    order = {row: index for index, row in enumerate(rows)}
    for unit in sorted(split, key=lambda unit: order.get(unit, len(order))):
        entry = split[unit]
        total = entry["own"] + entry["shared"]
        print(f"   * - {labels.get(unit, unit)}\n     - {entry['sinks']:,}\n     - {entry['buffers']:,}\n"
              f"     - {fmt(entry['own'])}\n     - {fmt(entry['shared'])}\n     - {fmt(total)}\n"
              f"     - {total / tree if tree else 0.0:.1%}", file=handle)
    print(file=handle)
    print("A buffer belongs to a unit when every clock pin below it is in that unit, and gating the unit's clock "
          "stops it. A buffer that clocks several units keeps switching while one of them is gated, and its power is "
          "shared out over them by the count of clock pins. Clock gates have rows of their own in the table above.",
          file=handle)


def main():
    parser = argparse.ArgumentParser(description="Power by unit from the sign-off power check")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--block-report", action="append", default=[], metavar="CELL=REPORT",
                        help="report.json of a hardened block, for instances listed at 0 W")
    parser.add_argument("--output", help="table file (default: standard output)")
    parser.add_argument("--csv", help="also write one line per unit to this CSV file")
    args = parser.parse_args()
    started = time.monotonic()
    rules = Rules(args.level)
    order = {row: index for index, row in enumerate(rules.rows)}

    # Read the inputs
    progress(f"reading {args.instances}")
    instances = read_instances(args.instances)
    progress(f"{len(instances):,} instances listed")
    report, report_power = read_report(args.report)
    if report.get("top") != LEVELS[args.level]["module"]:
        fail(f"{args.report} is a report of {report.get('top')}, not of {LEVELS[args.level]['module']}")
    blocks = {}
    for item in args.block_report:
        cell, _, path = item.partition("=")
        if cell not in rules.blocks or not path:
            fail(f"--block-report {item}: give CELL=REPORT with CELL one of {', '.join(rules.blocks) or 'none'}")
        block_report, block_power = read_report(path)
        if block_report.get("top") != cell:
            fail(f"{path} is a report of {block_report.get('top')}, not of {cell}")
        blocks[cell] = (path, block_power)
    progress(f"reading {args.netlist}")
    netlist = parse_netlist(args.netlist, LEVELS[args.level]["module"])
    progress(f"{len(netlist.masters):,} instances in the netlist")
    compare_instances(instances, netlist)

    # Give every cell a unit
    graph = Graph(netlist)
    units, kinds = classify(netlist, graph, rules)
    assign_clock_gates(graph, netlist, units, kinds, order)
    fallback, unassigned = assign_logic(graph, netlist, units, kinds, order)
    progress(f"{fallback - len(unassigned):,} cells took the unit of their drivers, {len(unassigned):,} are unassigned")
    unnamed = sorted({group_name(name) for name, unit in units.items()
                      if unit == UNASSIGNED and kinds[name] in ("register", "memory")})
    if unnamed:
        progress(f"registers that no unit names: {', '.join(unnamed[:20])}")

    # Sum the power
    power = {name: values for name, (_, values) in instances.items()}
    rows = {row: dict.fromkeys(COLUMNS, 0.0) for row in rules.rows}
    cells = Counter()
    groups = defaultdict(set)
    block_notes = {}
    for name, values in power.items():
        unit = units.get(name)
        if unit is None:
            continue
        cells[unit] += 1
        master = netlist.masters[name]
        if master in rules.blocks and values[3] == 0.0 and master in blocks:
            values = [blocks[master][1][column] / 1000.0 for column in COLUMNS]
            path = blocks[master][0]
            block_notes[unit] = (f"The instances file lists each {master} instance at 0 W, so every one is counted "
                                 f"at the total of its own sign-off run ({path}, "
                                 f"{blocks[master][1]['total']:.3f} mW).")
        elif master in rules.blocks:
            block_notes.setdefault(unit, f"Each {master} instance is counted as the instances file lists it "
                                         f"({values[3] * 1000:.3f} mW for {name}).")
        for column, value in zip(COLUMNS, values):
            rows[unit][column] += value * 1000.0
        if kinds.get(name) == "register" and unit in LEVELS[args.level]["named_groups"]:
            groups[unit].add(group_name(name))
    rows = {row: values for row, values in rows.items() if cells[row] or row in (UNASSIGNED, CLOCK_TREE)}
    totals = {column: sum(values[column] for values in rows.values()) for column in COLUMNS}
    level_totals = totals
    if block_notes:
        level_totals = {column: sum(values[column] for row, values in rows.items() if row not in block_notes)
                        for column in COLUMNS}

    labels = {row: row for row in rules.rows}
    for unit, names in groups.items():
        labels[unit] = f"{unit} ({', '.join(sorted(names))})"
    for cell, unit in rules.blocks.items():
        members = sorted(name for name, master in netlist.masters.items() if master == cell)
        if members:
            labels[unit] = f"{unit} ({', '.join(members)})"

    # Check against the report
    for column in COLUMNS:
        ours = level_totals[column] if column != "total" else totals[column]
        progress(f"{column}: {ours:.4f} mW in the table, {report_power[column]:.4f} mW in the report")
    difference = totals["total"] - report_power["total"]
    if abs(difference) > SUM_TOLERANCE * report_power["total"]:
        hint = ""
        zero_blocks = sorted({netlist.masters[name] for name in power
                              if netlist.masters.get(name) in rules.blocks and power[name][3] == 0.0} - set(blocks))
        if zero_blocks:
            hint = f"; {', '.join(zero_blocks)} instances are listed at 0 W, so give --block-report CELL=REPORT"
        fail(f"the table sums to {totals['total']:.4f} mW and the report gives {report_power['total']:.4f} mW "
             f"({difference / report_power['total']:+.2%}, more than {SUM_TOLERANCE:.1%}){hint}")
    share = rows[UNASSIGNED]["total"] / totals["total"] if totals["total"] else 0.0
    progress(f"unassigned: {cells[UNASSIGNED]:,} cells, {rows[UNASSIGNED]['total']:.4f} mW, {share:.3%}")

    # Write the tables
    split = clock_split(graph, netlist, units, kinds, power)
    handle = open(args.output, "w") if args.output else sys.stdout
    write_table(handle, args, rows, labels, cells, totals, level_totals, report_power, block_notes, split,
                args.level)
    if args.output:
        handle.close()
        progress(f"wrote {args.output}")
    if args.csv:
        with open(args.csv, "w", newline="") as csv_handle:
            writer = csv.writer(csv_handle)
            writer.writerow(["level", "unit", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                             "share_pct"])
            for row, values in rows.items():
                share = 100.0 * values["total"] / totals["total"] if totals["total"] else 0.0
                writer.writerow([args.level, row, cells[row]] + [f"{values[column]:.6f}" for column in COLUMNS]
                                + [f"{share:.4f}"])
        progress(f"wrote {args.csv}")
    progress(f"done in {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()
