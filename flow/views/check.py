# Read-back check of a level's views

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True, help="netlist without supply pins")
parser.add_argument("--supply-netlist", required=True, help="netlist with supply pins")
parser.add_argument("--database-netlist", required=True, help="netlist written afresh from the database")
parser.add_argument("--lef", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--sdc", nargs="+", required=True)
parser.add_argument("--supply", nargs="+", required=True, help="each supply pin as NAME:USE")
args = parser.parse_args()

level = args.level
failures = []
# Commands that may stand in a hand-off SDC
# The constraint writer gathers the objects of one exception in a list, a command of the SDC standard that reads
# nothing and computes nothing, so list is taken beside the object queries.
COMMANDS = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "list"}


class Unreadable(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    failures.append(message)


def read(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Netlist ports, each bus bit a pin
def netlist_ports(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read(path), flags=re.S)
    header = re.search(rf"\bmodule\s+{re.escape(level)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not header:
        raise Unreadable(f"{path} has no module {level}")
    listed = [name.strip() for name in header.group(1).split(",") if name.strip()]
    ports = {}
    declared = set()
    for statement in header.group(2).split(";"):
        match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$",
                         statement, re.S)
        if not match:
            continue
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            declared.add(name)
            for bit in bits(name, None if msb is None else int(msb), None if lsb is None else int(lsb)):
                ports[bit] = direction
    undeclared = sorted(set(listed) - declared)
    if undeclared:
        raise Unreadable(f"{path} lists ports without a direction: {' '.join(undeclared[:5])}")
    return ports


# LEF pins of the level's macro
def lef_pins(path):
    text = read(path)
    macro = re.search(rf"^MACRO[ \t]+{re.escape(level)}[ \t]*$(.*?)^END[ \t]+{re.escape(level)}[ \t]*$", text, re.S | re.M)
    if not macro:
        raise Unreadable(f"{path} has no MACRO {level}")
    body = macro.group(1)
    pins = {}
    for match in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+(\S+)[ \t]*$", body, re.S | re.M):
        name, block, closing = match.groups()
        if closing != name:
            raise Unreadable(f"{path}: PIN {name} ends with END {closing}")
        direction = re.search(r"\bDIRECTION\s+(\w+)", block)
        use = re.search(r"\bUSE\s+(\w+)", block)
        shapes = len(re.findall(r"\b(RECT|POLYGON)\b", block))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1).upper() if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^[ \t]*OBS[ \t]*$(.*?)^[ \t]*END[ \t]*$", body, re.S | re.M)
    layers = re.findall(r"\bLAYER\s+(\S+)", obstruction.group(1)) if obstruction else []
    return pins, layers


# Liberty groups as (name, arguments, attributes, children)
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tree(path):
    text = read(path)
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}: unreadable text at offset {position}")
        token = match.group(0)
        position = match.end()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append(token)
    index = 0

    def group_body():
        nonlocal index
        attributes = {}
        children = []
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if following == ":":
                value = tokens[index + 2]
                index += 3
                while index < len(tokens) and tokens[index] != ";":
                    index += 1
                index += 1
                attributes[name] = value.strip('"')
            elif following == "(":
                index += 2
                arguments = []
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        arguments.append(tokens[index].strip('"'))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    inner_attributes, inner_children = group_body()
                    index += 1
                    children.append((name, arguments, inner_attributes, inner_children))
                elif index < len(tokens) and tokens[index] == ";":
                    index += 1
            else:
                raise Unreadable(f"{path}: unexpected '{name}' near token {index}")
        return attributes, children

    try:
        _, top = group_body()
    except IndexError:
        raise Unreadable(f"{path} ends inside a group")
    if index != len(tokens) or len(top) != 1 or top[0][0] != "library":
        raise Unreadable(f"{path} is not one library group")
    return top[0]


def liberty_pins(path):
    library = liberty_tree(path)
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [level]]
    if len(cells) != 1:
        raise Unreadable(f"{path} has no cell {level}")
    bus_types = {child[1][0]: child[2] for child in library[3] if child[0] == "type"}
    pins = {}
    supply = set()
    for kind, names, attributes, children in cells[0][3]:
        if kind == "pg_pin":
            supply.update(names)
        elif kind == "pin":
            for name in names:
                pins[name] = attributes.get("direction")
        elif kind in ("bus", "bundle"):
            direction = attributes.get("direction")
            members = {}
            for child_kind, child_names, child_attributes, _ in children:
                if child_kind == "pin":
                    for name in child_names:
                        members[name] = child_attributes.get("direction", direction)
            if not members and kind == "bus":
                width = bus_types.get(attributes.get("bus_type"))
                if width is None:
                    raise Unreadable(f"{path}: bus {names[0]} has no type")
                for bit in bits(names[0], int(width["bit_from"]), int(width["bit_to"])):
                    members[bit] = direction
            pins.update(members)
    return pins, supply


# Tcl that a hand-off SDC may not hold
def sdc_problems(statement):
    problems = []
    # The writer's own stamp holds "source=", which is no command.
    if re.search(r"(?:^|[\s;\[{])source\s", statement):
        problems.append("sources a file")
    if re.search(r"(?:^|[\s{\"'])/[A-Za-z]", statement):
        problems.append("names a machine path")
    if statement.lstrip().startswith("#"):
        return problems
    depth = 0
    commands = []
    position = 0
    while position < len(statement):
        char = statement[position]
        if char == "\\":
            position += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth = max(depth - 1, 0)
        elif char == "$" and (depth == 0 or not commands):
            problems.append("reads a variable")
        elif depth == 0 and char == "[":
            word = re.match(r"\[\s*([^\s\[\]{}]*)", statement[position:]).group(1)
            if word not in COMMANDS:
                problems.append(f"calls {word or 'an empty command'}")
            commands.append(word)
        elif depth == 0 and char == "]":
            if not commands:
                problems.append("closes a bracket it never opened")
            else:
                commands.pop()
        position += 1
    if depth or commands:
        problems.append("leaves a brace or bracket open")
    return sorted(set(problems), key=problems.index)


def check_sdc(path):
    lines = read(path).splitlines()
    found = {"create_clock": 0, "set_propagated_clock": 0}
    statement = ""
    first = 0
    for number, line in enumerate(lines, 1):
        if not statement:
            first = number
        statement += line
        if line.endswith("\\") and not line.lstrip().startswith("#"):
            statement = statement[:-1] + " "
            continue
        problems = sdc_problems(statement)
        if problems:
            fail(f"{os.path.basename(path)}:{first} {', '.join(problems)}: {statement.strip()[:100]}")
        for command in found:
            found[command] += statement.startswith(command + " ")
        statement = ""
    if statement:
        fail(f"{os.path.basename(path)}:{first} ends inside a continued line")
    for command, count in found.items():
        if not count:
            fail(f"{os.path.basename(path)} has no {command}")
    print(f"views check: {os.path.basename(path)}, {len(lines)} lines, {found['create_clock']} clocks")


def compare(view, pins, ports):
    for name in sorted(set(ports) - set(pins)):
        fail(f"{name} is in the netlist but not in {view}")
    for name in sorted(set(pins) - set(ports)):
        fail(f"{name} is in {view} but not in the netlist")
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            fail(f"{name} is {pins[name]} in {view} and {ports[name]} in the netlist")


# Check that the netlist is the database's
try:
    if read(args.netlist) != read(args.database_netlist):
        fail(f"{os.path.basename(args.netlist)} differs from the netlist written afresh from the database")
except Unreadable as error:
    fail(str(error))

# Read both netlists
# A supply pin is a port of the supply netlist alone, and it must be one of the level's supplies.
supplies = dict(item.split(":", 1) for item in args.supply)
try:
    ports = netlist_ports(args.netlist)
    supply_ports = netlist_ports(args.supply_netlist)
except Unreadable as error:
    fail(str(error))
    print(f"views check: {level} failed, a netlist can't be read")
    sys.exit(1)
bus_bits = sum(1 for name in ports if "[" in name)
print(f"views check: {level} netlist has {len(ports)} signal pins ({bus_bits} bus bits)")
compare(os.path.basename(args.supply_netlist), {name: direction for name, direction in supply_ports.items() if name in ports}, ports)
extra = {name: direction for name, direction in supply_ports.items() if name not in ports}
for name in sorted(set(extra) - set(supplies)):
    fail(f"{name} is a port of {args.supply_netlist} alone but no supply of the level")
for name in sorted(set(supplies) - set(extra)):
    fail(f"supply {name} is not a port of {args.supply_netlist}")
for name in sorted(set(supplies) & set(ports)):
    fail(f"supply {name} is a port of {args.netlist}, which has no supply pins")

# Compare the LEF with the netlist
try:
    pins, obstruction_layers = lef_pins(args.lef)
    view = os.path.basename(args.lef)
    signal_pins = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    compare(view, signal_pins, ports)
    for name, expected_use in supplies.items():
        pin = pins.get(name)
        if pin is None:
            fail(f"supply {name} is not in {view}")
            continue
        if pin["use"] != expected_use:
            fail(f"supply {name} has USE {pin['use']} in {view}, not {expected_use}")
        if name in extra and pin["direction"] != extra[name]:
            fail(f"supply {name} is {pin['direction']} in {view} and {extra[name]} in the supply netlist")
    for name in sorted(set(pins) - set(signal_pins) - set(supplies)):
        fail(f"{name} has USE {pins[name]['use']} in {view} but is no supply of the level")
    for name in sorted(name for name, pin in pins.items() if pin["shapes"] == 0):
        fail(f"{name} has no shapes in {view}")
    if not obstruction_layers:
        fail(f"{view} has no obstructions")
    print(f"views check: {view}, {len(signal_pins)} signal pins, supplies "
          f"{' '.join(name + ' ' + pins[name]['use'] for name in supplies if name in pins)}, "
          f"obstructions on {' '.join(obstruction_layers)}")
except Unreadable as error:
    fail(str(error))

# Compare each Liberty model with the netlist
# Supply pins have no place in a timing model, except as pg_pin groups.
for path in args.liberty:
    try:
        pins, pg_pins = liberty_pins(path)
    except Unreadable as error:
        fail(str(error))
        continue
    view = os.path.basename(path)
    for name in sorted(set(pins) & set(supplies)):
        fail(f"supply {name} is a timing pin in {view}")
    for name in sorted(pg_pins - set(supplies)):
        fail(f"{name} is a pg_pin in {view} but no supply of the level")
    compare(view, {name: direction for name, direction in pins.items() if name not in supplies}, ports)
    print(f"views check: {view}, {len(pins)} pins, "
          f"{'supplies as pg_pin ' + ' '.join(sorted(pg_pins)) if pg_pins else 'no supply pins'}")

# Check that each hand-off SDC stands alone
for path in args.sdc:
    try:
        check_sdc(path)
    except Unreadable as error:
        fail(str(error))

if failures:
    print(f"views check: {level} failed, problems: {len(failures)}")
    sys.exit(1)
print(f"views check: {level} passed, LEF, {len(args.liberty)} Liberty models and both netlists agree "
      f"on {len(ports)} signal pins and {len(supplies)} supply pins, and {len(args.sdc)} SDC files stand alone")
