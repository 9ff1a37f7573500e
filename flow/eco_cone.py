#!/usr/bin/env python3
# Functional ECO cones
#
# Compares two synthesized netlists of one design register by register and writes the fan-in cones of the
# registers, macro inputs and output ports whose logic changed, as a Tcl description for the layout ECO.

import argparse
import collections
import hashlib
import random
import subprocess
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+|\S+)\s+\($")
PIN = re.compile(r"^    \.(\w+)\((.*?)\),?$")
FUNCTIONS = {}
DECLARATION = re.compile(r"^  (input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+?)\s*;$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


class Netlist:
    def __init__(self, path, directions, sequential):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        current = None
        with open(path) as handle:
            for line in handle:
                line = line.rstrip("\n")
                match = DECLARATION.match(line)
                if match and current is None:
                    kind, high, low, name = match.groups()
                    name = net_name(name)
                    if kind in ("input", "output", "inout"):
                        if high is None:
                            self.ports[name] = kind
                        else:
                            for bit in range(int(low), int(high) + 1):
                                self.ports[f"{name}[{bit}]"] = kind
                    continue
                match = INSTANCE.match(line)
                if match:
                    current = net_name(match.group(2))
                    self.cells[current] = {"type": match.group(1), "pins": {}}
                    continue
                if current is not None:
                    match = PIN.match(line)
                    if match:
                        self.cells[current]["pins"][match.group(1)] = split_bus(match.group(2))
                    elif line.strip() == ");":
                        current = None
        for name, kind in self.ports.items():
            if kind == "input":
                self.drivers[name] = ("port", name, None)
        for name, cell in self.cells.items():
            pins = directions.get(cell["type"])
            if pins is None:
                sys.exit(f"eco_cone: no Liberty cell {cell['type']} for {name} in {path}")
            for pin, nets in cell["pins"].items():
                if pin not in pins:
                    sys.exit(f"eco_cone: {cell['type']} has no pin {pin} ({name} in {path})")
                for bit, net in enumerate(reversed(nets)):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    if pins[pin] == "output":
                        if net in self.drivers:
                            sys.exit(f"eco_cone: {net} has two drivers in {path}")
                        self.drivers[net] = ("cell", name, pin_bit)
        self.sequential = sequential
        self.signatures = {}

    def is_boundary(self, name):
        return self.cells[name]["type"] in self.sequential

    def inputs(self, name):
        cell = self.cells[name]
        return [(pin, nets[0]) for pin, nets in sorted(cell["pins"].items())
                if self.directions_of(cell["type"])[pin] != "output" and len(nets) == 1]

    def directions_of(self, cell_type):
        return DIRECTIONS[cell_type]

    def signature(self, net):
        """Value of a net on the shared random patterns of the registers, macros, ports and constants."""
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signatures:
                stack.pop()
                continue
            if re.fullmatch(r"1'b[01]", top):
                self.signatures[top] = MASK if top.endswith("1") else 0
                stack.pop()
                continue
            driver = self.drivers.get(top)
            if driver is None:
                sys.exit(f"eco_cone: {top} has no driver in {self.path}")
            kind, name, pin = driver
            if kind == "port" or self.is_boundary(name):
                self.signatures[top] = pattern(f"{kind}:{name}:{pin}")
                stack.pop()
                continue
            pending = [input_net for _, input_net in self.inputs(name) if input_net not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            values = {input_pin: self.signatures[input_net] for input_pin, input_net in self.inputs(name)}
            function = FUNCTIONS.get((self.cells[name]["type"], pin))
            if function is None:
                sys.exit(f"eco_cone: no Liberty function for {self.cells[name]['type']} pin {pin}")
            self.signatures[top] = evaluate(function, values)
            stack.pop()
        return self.signatures[net]

    def endpoints(self):
        """Every register or macro input and every output port, with the net that feeds it."""
        points = {}
        for name, cell in self.cells.items():
            if not self.is_boundary(name):
                continue
            for pin, nets in cell["pins"].items():
                if self.directions_of(cell["type"])[pin] == "output":
                    continue
                for bit, net in enumerate(reversed(nets)):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    points[(name, pin_bit)] = net
        for name, kind in self.ports.items():
            if kind == "output":
                points[("port", name)] = name
        return points

    def cone(self, nets):
        """Combinational cells behind the nets, down to registers, macros, ports and constants."""
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port" or self.is_boundary(driver[1]):
                continue
            cells.add(driver[1])
            stack.extend(input_net for _, input_net in self.inputs(driver[1]))
        return cells


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def pattern(name):
    """Random patterns of one register output, macro output or input port, the same in both netlists."""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest(), "big")
    return random.Random(seed).getrandbits(PATTERNS)


def evaluate(function, values, operators=None):
    """Evaluate a Liberty function on bit-parallel patterns, or build it with other operators."""
    if operators is None:
        operators = {"not": lambda a: MASK & ~a, "and": lambda a, b: a & b, "or": lambda a, b: a | b,
                     "xor": lambda a, b: a ^ b, "one": MASK, "zero": 0}
    tokens = re.findall(r"[A-Za-z_][\w]*|[()!*&+|^01']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return operators["not"](primary())
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(function)
        elif token == "1":
            value = operators["one"]
        elif token == "0":
            value = operators["zero"]
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = operators["not"](value)
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = operators["and"](value, primary())
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = operators["xor"](value, product())
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = operators["or"](value, exclusive())
        return value

    result = expression()
    if position != len(tokens):
        raise ValueError(f"eco_cone: cannot parse Liberty function {function}")
    return result


SMT_OPERATORS = {"not": lambda a: f"(not {a})", "and": lambda a, b: f"(and {a} {b})",
                 "or": lambda a, b: f"(or {a} {b})", "xor": lambda a, b: f"(xor {a} {b})",
                 "one": "true", "zero": "false"}


def smt_cone(netlist, tag, nets, lines, leaves):
    """Define the nets and their cones in SMT-LIB, leaves shared between the netlists."""
    defined = set()
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in defined:
                stack.pop()
                continue
            symbol = f"|{tag}:{net}|"
            if re.fullmatch(r"1'b[01]", net):
                lines.append(f"(define-fun {symbol} () Bool {'true' if net.endswith('1') else 'false'})")
                defined.add(net)
                stack.pop()
                continue
            kind, name, pin = netlist.drivers[net]
            if kind == "port" or netlist.is_boundary(name):
                leaf = f"|leaf:{kind}:{name}:{pin}|"
                if leaf not in leaves:
                    leaves.add(leaf)
                    lines.append(f"(declare-const {leaf} Bool)")
                lines.append(f"(define-fun {symbol} () Bool {leaf})")
                defined.add(net)
                stack.pop()
                continue
            pending = [input_net for _, input_net in netlist.inputs(name) if input_net not in defined]
            if pending:
                stack.extend(pending)
                continue
            names = {input_pin: f"|{tag}:{input_net}|" for input_pin, input_net in netlist.inputs(name)}
            function = FUNCTIONS[(netlist.cells[name]["type"], pin)]
            lines.append(f"(define-fun {symbol} () Bool {evaluate(function, names, SMT_OPERATORS)})")
            defined.add(net)
            stack.pop()


def prove_equal(old, new, pairs, work):
    """Prove each pair of nets equal with the SMT solver; return the pairs that can differ."""
    lines = []
    leaves = set()
    smt_cone(old, "old", [pair[0] for pair in pairs], lines, leaves)
    smt_cone(new, "new", [pair[1] for pair in pairs], lines, leaves)
    for old_net, new_net in pairs:
        lines += ["(push 1)", f"(assert (not (= |old:{old_net}| |new:{new_net}|)))", "(check-sat)", "(pop 1)"]
    with open(work, "w") as out:
        out.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", work], capture_output=True, text=True, timeout=600)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit(f"eco_cone: the SMT solver gave {len(answers)} answers for {len(pairs)} proofs "
                 f"(exit {result.returncode}): {result.stderr[:300]} {result.stdout[:300]}")
    return [pair for pair, answer in zip(pairs, answers) if answer == "sat"]


def read_liberty(paths):
    directions = {}
    sequential = set()
    cell = None
    pin = None
    depth = 0
    for path in paths:
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    continue
                if cell is None:
                    continue
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match and pin is not None:
                    FUNCTIONS[(cell, pin)] = match.group(1)
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match and pin is not None:
                    directions[cell].setdefault(pin, match.group(1))
                    continue
                if re.match(r"(ff|latch|memory|statetable)\s*\(", stripped) or "clock_gating_integrated_cell" in stripped:
                    sequential.add(cell)
    return directions, sequential


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="fan-in cones of the logic that changed between two netlists")
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--macro", nargs="*", default=[], help="cells taken as boundaries, such as hardened blocks")
    parser.add_argument("--prefix", default="eco_", help="prefix of the new cell and net names")
    parser.add_argument("--tcl", required=True, help="description of the change for the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    global DIRECTIONS
    DIRECTIONS, sequential = read_liberty(args.lib)
    sequential.update(args.macro)
    old = Netlist(args.old, DIRECTIONS, sequential)
    new = Netlist(args.new, DIRECTIONS, sequential)
    print(f"eco_cone: {args.old}, {len(old.cells)} cells; {args.new}, {len(new.cells)} cells")

    # Match the boundaries by name
    old_state = {name for name in old.cells if old.is_boundary(name)}
    new_state = {name for name in new.cells if new.is_boundary(name)}
    if old_state != new_state:
        added = sorted(new_state - old_state)
        removed = sorted(old_state - new_state)
        sys.exit(f"eco_cone: registers or macros differ by name: added {added[:10]}, removed {removed[:10]}; "
                 "this script copies cones into registers that exist in the layout")
    for name in new_state:
        if old.cells[name]["type"] != new.cells[name]["type"]:
            sys.exit(f"eco_cone: {name} is {old.cells[name]['type']} in the layout and {new.cells[name]['type']} now")

    # Compare every endpoint's cone
    old_points = old.endpoints()
    new_points = new.endpoints()
    if set(old_points) != set(new_points):
        sys.exit("eco_cone: the endpoints differ between the netlists")
    # Random patterns split the endpoints, and the solver decides those that the patterns do not tell apart
    # A saturating count differs only where its upper bits are all set, which random patterns seldom reach.
    differ = {point for point, net in new_points.items() if new.signature(net) != old.signature(old_points[point])}
    undecided = sorted(point for point in new_points if point not in differ)
    proved_different = prove_equal(old, new, [(old_points[point], new_points[point]) for point in undecided],
                                   args.tcl + ".smt2")
    differ_by_proof = {point for point in undecided if (old_points[point], new_points[point]) in set(proved_different)}
    changed = sorted(differ | differ_by_proof)
    print(f"eco_cone: {len(new_points)} endpoints compared: {len(differ)} differ on {PATTERNS} random patterns, "
          f"{len(differ_by_proof)} more by the solver, {len(undecided) - len(differ_by_proof)} proved equal")
    if not changed:
        sys.exit("eco_cone: no endpoint changed, so there is nothing to copy")
    if any(point[0] == "port" for point in changed):
        sys.exit(f"eco_cone: an output port changed ({changed}); only register and macro inputs are handled")

    # Take the new cones and the old cells that feed nothing else
    new_cells = new.cone(new_points[point] for point in changed)
    old_cone = old.cone(old_points[point] for point in changed)
    kept = old.cone(net for point, net in old_points.items() if point not in set(changed))
    old_dead = old_cone - kept
    print(f"eco_cone: new cone {len(new_cells)} cells, old cone {len(old_cone)} cells of which {len(old_dead)} feed "
          "nothing else")

    # Name the nets of the new cones
    new_nets = {}
    leaves = {}
    for cell in sorted(new_cells):
        for pin, nets in new.cells[cell]["pins"].items():
            net = nets[0]
            driver = new.drivers.get(net)
            if re.fullmatch(r"1'b[01]", net):
                sys.exit(f"eco_cone: {cell} pin {pin} is tied to {net}; tie cells are not handled")
            if driver is None:
                sys.exit(f"eco_cone: {net} at {cell} has no driver")
            if driver[0] == "cell" and driver[1] in new_cells:
                new_nets.setdefault(net, args.prefix + f"net_{len(new_nets)}")
            else:
                leaves[net] = driver
    for point in changed:
        net = new_points[point]
        driver = new.drivers.get(net)
        if driver[0] == "cell" and driver[1] in new_cells:
            continue
        leaves[net] = driver

    # Write the layout's description
    with open(args.tcl, "w") as out:
        out.write(f"# Generated by flow/eco_cone.py from {args.old} and {args.new}; do not edit\n")
        out.write("set eco_cells {\n")
        for cell in sorted(new_cells):
            out.write(f"  {{{args.prefix}{cell} {new.cells[cell]['type']}}}\n")
        out.write("}\n")
        out.write("set eco_nets {\n")
        for net, name in sorted(new_nets.items(), key=lambda item: item[1]):
            out.write(f"  {tcl_quote(name)}\n")
        out.write("}\n")
        # Leaves: a net of the layout, taken from the register, macro or port that drives it
        out.write("set eco_leaves {\n")
        for net, (kind, name, pin) in sorted(leaves.items()):
            out.write(f"  {{{tcl_quote(net)} {kind} {tcl_quote(name)} {pin or '-'}}}\n")
        out.write("}\n")
        out.write("set eco_pins {\n")
        for cell in sorted(new_cells):
            for pin, nets in sorted(new.cells[cell]["pins"].items()):
                net = nets[0]
                target = new_nets[net] if net in new_nets else "leaf:" + net
                out.write(f"  {{{tcl_quote(args.prefix + cell)} {pin} {tcl_quote(target)}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for name, pin in changed:
            net = new_points[(name, pin)]
            target = new_nets[net] if net in new_nets else "leaf:" + net
            out.write(f"  {{{tcl_quote(name)} {pin} {tcl_quote(target)}}}\n")
        out.write("}\n")
        out.write(f"set eco_old_dead {len(old_dead)}\n")

    # Write the report
    counts_new = collections.Counter(new.cells[cell]["type"] for cell in new_cells)
    counts_old = collections.Counter(old.cells[cell]["type"] for cell in old_dead)
    with open(args.report, "w") as out:
        out.write(f"Functional ECO cones, {args.old} against {args.new}\n\n")
        out.write(f"endpoints compared: {len(new_points)}\n")
        out.write(f"endpoints changed: {len(changed)}\n")
        for name, pin in changed:
            out.write(f"  {name} {pin}\n")
        out.write(f"new cone cells: {len(new_cells)}\n")
        for cell_type, count in sorted(counts_new.items()):
            out.write(f"  {cell_type} {count}\n")
        out.write(f"old cone cells that feed nothing else: {len(old_dead)}\n")
        for cell_type, count in sorted(counts_old.items()):
            out.write(f"  {cell_type} {count}\n")
        out.write("old cone cells, by name:\n")
        for cell in sorted(old_dead):
            out.write(f"  {cell} {old.cells[cell]['type']}\n")
        out.write(f"cone inputs: {len(leaves)}\n")
        for net, (kind, name, pin) in sorted(leaves.items()):
            out.write(f"  {net} from {kind} {name} {pin or ''}\n")
    print(f"eco_cone: {len(changed)} endpoints changed; {len(new_cells)} cells to add, {len(old_dead)} to sweep; "
          f"{args.tcl}, {args.report}")


if __name__ == "__main__":
    main()
