#!/usr/bin/env python3
# Spare-cell reach and area

import argparse
import os
import re
import sys
import time
from collections import Counter

SPARE_NAME = re.compile(r"spare_(m\d\d)_(\S+)$")
TIE_NET = re.compile(r"spare_m\d\d_low\d+$")
FLOP_MASTER = re.compile(r"sg13g2_.*df.*$")
FILLER_MASTER = re.compile(r"sg13g2_(fill|decap)_")
SRAM_PREFIX = "RM_IHPSG13_"
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')
PLACED = {"PLACED", "FIXED", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
ONE_VALUE = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"}
SHOWN = 20


class Unreadable(Exception):
    pass


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "first_line", "last_line", "rect")

    def __init__(self, name, master, status, x, y, orient, first_line, last_line):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.first_line = first_line
        self.last_line = last_line
        self.rect = None


def say(text):
    print(f"spare check: {text}", flush=True)


def um(value, units):
    return value / units


def centre(rect):
    return (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


# LEF masters

def skip_to(tokens, index, *ending):
    width = len(ending)
    while index + width <= len(tokens):
        if tuple(tokens[index:index + width]) == ending:
            return index + width
        index += 1
    raise Unreadable(f"no {' '.join(ending)} before the end of the file")


def read_macro(tokens, index, name):
    macro_class = None
    size = None
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == name:
            return index + 2, macro_class, size
        if token == "PIN":
            index = skip_to(tokens, index + 2, "END", tokens[index + 1])
        elif token == "OBS":
            index = skip_to(tokens, index + 1, "END")
        else:
            end = skip_to(tokens, index, ";")
            statement = tokens[index:end - 1]
            if token == "CLASS":
                macro_class = " ".join(statement[1:])
            elif token == "SIZE":
                if len(statement) != 4 or statement[2] != "BY":
                    raise Unreadable(f"macro {name} has a SIZE of '{' '.join(statement[1:])}'")
                size = (float(statement[1]), float(statement[3]))
            index = end
    raise Unreadable(f"macro {name} has no END")


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            tokens = [token for token in LEF_TOKEN.findall(handle.read()) if not token.startswith("#")]
        found = 0
        index = 0
        try:
            while index < len(tokens):
                token = tokens[index]
                if token == "PROPERTYDEFINITIONS":
                    index = skip_to(tokens, index + 1, "END", "PROPERTYDEFINITIONS")
                elif token == "MACRO":
                    name = tokens[index + 1]
                    index, macro_class, size = read_macro(tokens, index + 2, name)
                    if size is None:
                        raise Unreadable(f"macro {name} has no SIZE")
                    masters[name] = (macro_class or "", size)
                    found += 1
                else:
                    index += 1
        except (Unreadable, ValueError, IndexError) as error:
            raise Unreadable(f"cannot read {path}: {error}")
        say(f"read {found} {'master' if found == 1 else 'masters'} from {path}")
    return masters


# DEF components

def parse_component(text, first_line, last_line):
    tokens = text.split()
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        return None
    status = None
    x = y = orient = None
    last = len(tokens) - 1
    index = 3
    try:
        while index < last:
            if tokens[index] != "+":
                return None
            keyword = tokens[index + 1]
            if keyword in PLACED:
                if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTATIONS:
                    return None
                status = keyword
                x, y = int(tokens[index + 3]), int(tokens[index + 4])
                orient = tokens[index + 6]
                index += 7
            elif keyword == "UNPLACED":
                status = keyword
                index += 2
            elif keyword in ONE_VALUE:
                index += 3
            elif keyword == "HALO":
                index += 7 if tokens[index + 2] == "SOFT" else 6
            elif keyword == "ROUTEHALO":
                index += 5
            elif keyword == "PROPERTY":
                index += 2
                while index < last and tokens[index] != "+":
                    index += 1
            else:
                return None
    except (IndexError, ValueError):
        return None
    if index != last:
        return None
    return Component(tokens[1], tokens[2], status, x, y, orient, first_line, last_line)


def read_def(path):
    design = units = die = declared = header_line = None
    components = []
    unparsed = []
    with open(path) as handle:
        inside = False
        pending = []
        pending_start = None
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                words = text.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    header_line = number
                    inside = True
                continue
            if not pending and text.startswith("END COMPONENTS"):
                break
            if not text or (not pending and text.startswith("#")):
                continue
            if not pending:
                pending_start = number
            pending.append(text)
            if text.endswith(";"):
                statement = " ".join(pending)
                component = parse_component(statement, pending_start, number)
                if component is None:
                    unparsed.append((pending_start, statement))
                else:
                    components.append(component)
                pending = []
        else:
            if header_line is None:
                raise Unreadable(f"{path} has no COMPONENTS section")
            raise Unreadable(f"{path} ends inside COMPONENTS (line {header_line} on), with no END COMPONENTS")


    # Look for the closing line, since a DEF cut off after its components would otherwise pass
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - 4096))
        if b"END DESIGN" not in handle.read():
            raise Unreadable(f"{path} does not end in END DESIGN, so it was cut off")
    return design, units, die, declared, header_line, components, unparsed


def read_spare_nets(path):
    """Nets on the pins of spare cells, from the NETS section."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    if start < 0:
        raise Unreadable(f"{path} has no NETS section")
    end = text.find("\nEND NETS", start)
    if end < 0:
        raise Unreadable(f"{path} has no END NETS")
    for entry in text[start:end].split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        for instance, pin in re.findall(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", entry):
            nets.setdefault(instance.replace("\\", ""), {})[pin] = name
    return nets


def place(components, masters, units):
    for component in components:
        if component.status not in PLACED:
            continue
        width, height = masters[component.master][1]
        width, height = round(width * units), round(height * units)
        if component.orient in TURNED:
            width, height = height, width
        component.rect = (component.x, component.y, component.x + width, component.y + height)


# Keep-out zones

def channels(macros, limit):
    found = []
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            (name_a, a), (name_b, b) = macros[first], macros[second]
            low, high = max(a[0], b[0]), min(a[2], b[2])
            if high > low:
                lower, upper = (a, b) if a[3] <= b[1] else (b, a)
                gap = upper[1] - lower[3]
                if 0 < gap < limit:
                    found.append((f"{name_a} and {name_b}", (low, lower[3], high, upper[1])))
            low, high = max(a[1], b[1]), min(a[3], b[3])
            if high > low:
                left, right = (a, b) if a[2] <= b[0] else (b, a)
                gap = right[0] - left[2]
                if 0 < gap < limit:
                    found.append((f"{name_a} and {name_b}", (left[2], low, right[0], high)))
    return found


# Spoiled copy

def spoil(path, out, header_line, declared, removed):
    # Nets that still name the removed cells are kept, because the check reads nothing past COMPONENTS.
    dropped = set()
    for component in removed:
        dropped.update(range(component.first_line, component.last_line + 1))
    with open(path) as source, open(out, "w") as target:
        for number, line in enumerate(source, 1):
            if number == header_line:
                line = re.sub(r"COMPONENTS\s+\d+", f"COMPONENTS {declared - len(removed)}", line)
            elif number in dropped:
                continue
            target.write(line)


def write_report(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Spare-cell reach and area on a routed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--reach", type=float, default=200.0, help="um")
    parser.add_argument("--min-area-pct", type=float, default=1.0)
    parser.add_argument("--max-area-pct", type=float, default=2.0)
    parser.add_argument("--halo", type=float, default=10.0, help="um around every SRAM")
    parser.add_argument("--channel", type=float, default=40.0, help="um")
    parser.add_argument("--report", required=True)
    parser.add_argument("--spoil-module-out", metavar="DEF",
                        help="also write a copy of the DEF without the module whose loss hurts the reach most")
    args = parser.parse_args()
    started = time.time()
    failures = []
    report = [f"Spare-cell check of {args.level}", "",
              f"DEF           {args.def_path}"]
    report += [f"LEF           {path}" for path in args.lef]
    report += [f"Reach         {args.reach:g} um to the nearest spare flip-flop module",
               f"Spare area    {args.min_area_pct:g} to {args.max_area_pct:g} % of the standard-cell area",
               f"Keep-out      {args.halo:g} um around every SRAM, channels under {args.channel:g} um", ""]

    def stop(reasons):
        for reason in reasons:
            print(f"FAIL: {reason}", flush=True)
        report.extend(["Not run", "  The inputs could not be read in full, so nothing was measured.", "", "Verdict"])
        report.extend(f"  FAIL: {reason}" for reason in reasons)
        write_report(args.report, report)
        say(f"FAIL on {args.level}, nothing measured, report in {args.report}")
        return 1

    # Read the views
    missing = [path for path in [args.def_path] + args.lef if not os.path.isfile(path)]
    if missing:
        return stop([f"no file at {path}" for path in missing])
    if args.min_area_pct > args.max_area_pct:
        return stop([f"the minimum spare area {args.min_area_pct:g} % is above the maximum {args.max_area_pct:g} %"])
    try:
        masters = read_lefs(args.lef)
        design, units, die, declared, header_line, components, unparsed = read_def(args.def_path)
        spare_nets = read_spare_nets(args.def_path)
    except (Unreadable, ValueError, IndexError, OSError) as error:
        return stop([str(error)])
    say(f"read {len(components)} components of {design} from {args.def_path}")

    # Check what was read
    if design != args.level:
        failures.append(f"the DEF holds design {design}, not {args.level}")
    if units is None or die is None:
        failures.append("the DEF gives no UNITS DISTANCE MICRONS or no DIEAREA")
    for number, statement in unparsed[:SHOWN]:
        failures.append(f"unparsed component at line {number}: {statement[:120]}")
    if len(unparsed) > SHOWN:
        failures.append(f"{len(unparsed) - SHOWN} more unparsed components")
    if declared != len(components) + len(unparsed):
        failures.append(f"COMPONENTS declares {declared} but the section holds {len(components) + len(unparsed)}")
    unknown = [component for component in components if component.master not in masters]
    for component in unknown[:SHOWN]:
        failures.append(f"component {component.name} has master {component.master}, which no LEF defines")
    if len(unknown) > SHOWN:
        failures.append(f"{len(unknown) - SHOWN} more components whose master no LEF defines")
    names = Counter(component.name for component in components)
    doubled = sorted(name for name, count in names.items() if count > 1)
    for name in doubled[:SHOWN]:
        failures.append(f"component {name} is listed {names[name]} times")
    if failures:
        return stop(failures)
    say(f"die {um(die[2] - die[0], units):.2f} x {um(die[3] - die[1], units):.2f} um, {units} units per um")
    place(components, masters, units)

    # Sort the components
    macros = []
    cells = []
    others = 0
    for component in components:
        master_class = masters[component.master][0]
        if master_class.startswith("BLOCK"):
            macros.append(component)
        elif master_class.startswith("CORE"):
            if not FILLER_MASTER.match(component.master) and master_class != "CORE SPACER":
                cells.append(component)
        else:
            others += 1
    unplaced = [component for component in cells + macros if component.rect is None]
    say(f"{len(macros)} macros, {len(cells)} standard cells without fillers, {others} components of other classes, "
        f"{len(unplaced)} unplaced")

    # Tell the free spares from those that took a function
    # A free spare has every pin on its module's tie nets, or on none.
    placed_spares = [component for component in cells if component.name.startswith("spare_")]
    used = {}
    for component in placed_spares:
        functional = {pin: net for pin, net in spare_nets.get(component.name, {}).items() if not TIE_NET.match(net)}
        if functional:
            used[component.name] = functional
    say(f"{len(placed_spares)} spare cells placed, {len(used)} of them carry a function")

    # Measure the areas
    spares = [component for component in placed_spares if component.name not in used]
    cell_area = sum((c.rect[2] - c.rect[0]) * (c.rect[3] - c.rect[1]) for c in cells if c.rect) / units ** 2
    spare_area = sum((c.rect[2] - c.rect[0]) * (c.rect[3] - c.rect[1]) for c in spares if c.rect) / units ** 2
    share = 100 * spare_area / cell_area if cell_area else 0.0
    say(f"standard-cell area {cell_area:.1f} um2, spare area {spare_area:.1f} um2 ({share:.3f} %)")
    if not spares:
        failures.append(f"there is no spare cell (spare_*) in {args.level}")
    elif share < args.min_area_pct:
        failures.append(f"spare area is {share:.3f} % of the standard-cell area, below {args.min_area_pct:g} %")
    elif share > args.max_area_pct:
        failures.append(f"spare area is {share:.3f} % of the standard-cell area, above {args.max_area_pct:g} %")
    for component in unplaced:
        if component.name.startswith("spare_") or FLOP_MASTER.match(component.master) or component in macros:
            failures.append(f"{component.name} ({component.master}) is not placed, so it cannot be measured")

    # Group the spares into modules
    modules = {}
    for component in placed_spares:
        match = SPARE_NAME.match(component.name)
        if match is None:
            failures.append(f"spare {component.name} is not named spare_m<two digits>_<cell>")
        elif component.rect is not None:
            modules.setdefault(match.group(1), []).append(component)
    table = {}
    for module, members in sorted(modules.items()):
        box = (min(c.rect[0] for c in members), min(c.rect[1] for c in members),
               max(c.rect[2] for c in members), max(c.rect[3] for c in members))
        mix = tuple(sorted(Counter(c.master for c in members).items()))
        area = sum((c.rect[2] - c.rect[0]) * (c.rect[3] - c.rect[1]) for c in members if c.name not in used) / units ** 2
        flops = any(FLOP_MASTER.match(c.master) and c.name not in used for c in members)
        free = sum(1 for c in members if c.name not in used)
        table[module] = {"centre": centre(box), "cells": len(members), "free": free, "area": area, "mix": mix,
                         "flops": flops}
    flop_modules = [module for module in table if table[module]["flops"]]
    say(f"{len(table)} spare modules, {len(flop_modules)} of them with flip-flops")

    # Compare the module mixes
    mixes = Counter(entry["mix"] for entry in table.values())
    common = max(mixes.items(), key=lambda item: (item[1], item[0]))[0] if mixes else ()
    for module, entry in table.items():
        if entry["mix"] != common:
            extra = Counter(dict(entry["mix"]))
            extra.subtract(Counter(dict(common)))
            change = ", ".join(f"{count:+d} {master}" for master, count in sorted(extra.items()) if count)
            failures.append(f"module {module} differs from the common mix of {mixes[common]} modules ({change})")
    totals = Counter(c.master for c in spares)

    # Measure the reach of every register
    registers = [c for c in cells if FLOP_MASTER.match(c.master) and not c.name.startswith("spare_") and c.rect]
    distances = []
    for register in registers:
        x, y = centre(register.rect)
        ranked = sorted((abs(x - table[m]["centre"][0]) + abs(y - table[m]["centre"][1]), m) for m in flop_modules)
        distances.append((register, ranked[:2]))
    distances.sort(key=lambda item: -item[1][0][0] if item[1] else float("-inf"))
    reach = args.reach * units
    beyond = [item for item in distances if not item[1] or item[1][0][0] > reach]
    worst = distances[0] if distances else None
    if worst and worst[1]:
        worst_text = f"{um(worst[1][0][0], units):.2f} um ({worst[0].name} to module {worst[1][0][1]})"
    elif worst:
        worst_text = "unbounded, since no spare module holds a flip-flop"
    else:
        worst_text = "none, since there is no register"
    say(f"{len(registers)} registers, worst distance {worst_text}, {len(beyond)} beyond {args.reach:g} um")
    if beyond:
        if flop_modules:
            failures.append(f"{len(beyond)} registers lie beyond the reach of {args.reach:g} um from a spare "
                            f"flip-flop module, the worst at {worst_text}")
        else:
            failures.append(f"{len(beyond)} registers have no spare flip-flop module within reach, since there is none")

    # Count the free spares of each kind within reach of each register block
    # A block is the first level of a register's name, and a spare serves it when some register of the block
    # lies within the reach.
    blocks_of = {}
    for register in registers:
        blocks_of.setdefault(register.name.replace("\\", "").split(".")[0], []).append(centre(register.rect))
    kinds = sorted({c.master for c in spares if not c.master.endswith("tielo")})
    near = {}
    for block, points in sorted(blocks_of.items()):
        counts = Counter()
        for component in spares:
            if component.master not in kinds:
                continue
            x, y = centre(component.rect)
            if any(abs(x - px) + abs(y - py) <= reach for px, py in points):
                counts[component.master] += 1
        near[block] = (len(points), counts)

    # Check the keep-out zones
    blocks = [macro for macro in macros if macro.rect]
    zones = []
    for macro in blocks:
        if macro.master.startswith(SRAM_PREFIX):
            zones.append((f"the {args.halo:g} um halo of {macro.name}", grown(macro.rect, round(args.halo * units))))
        else:
            zones.append((f"the outline of {macro.name}", macro.rect))
    lanes = channels([(macro.name, macro.rect) for macro in blocks], args.channel * units)
    zones += [(f"the channel between {pair}", rect) for pair, rect in lanes]
    say(f"{len(blocks)} macro keep-outs and {len(lanes)} {'channel' if len(lanes) == 1 else 'channels'} "
        f"under {args.channel:g} um")
    offenders = []
    for component in placed_spares:
        if component.rect is None:
            continue
        for zone, rect in zones:
            if overlaps(component.rect, rect):
                x, y = um(component.rect[0], units), um(component.rect[1], units)
                offenders.append(f"spare {component.name} at ({x:.2f}, {y:.2f}) lies in {zone}")
                break
    failures += offenders

    # Write the spoiled copy
    if args.spoil_module_out and flop_modules:
        loss = {}
        for register, ranked in distances:
            nearest = ranked[0][1]
            after = ranked[1][0] if len(ranked) > 1 else float("inf")
            if after > loss.get(nearest, (-1,))[0]:
                loss[nearest] = (after, register.name, ranked[1][1] if len(ranked) > 1 else None)
        module, (after, victim, successor) = max(loss.items(), key=lambda item: item[1][0])
        if after > reach:
            removed = [c for c in placed_spares if c.name.startswith(f"spare_{module}_")]
            spoil(args.def_path, args.spoil_module_out, header_line, declared, removed)
            to = f"{um(after, units):.2f} um from module {successor}" if successor else "without a spare flip-flop"
            say(f"spoil: took out module {module} ({len(removed)} cells), which leaves {victim} {to}, "
                f"beyond the reach of {args.reach:g} um; wrote {args.spoil_module_out}")
        else:
            say(f"spoil: no single module leaves a register beyond the reach of {args.reach:g} um "
                f"(at most {um(after, units):.2f} um without module {module}), so nothing was written")
    elif args.spoil_module_out:
        say("spoil: no spare module holds a flip-flop, so nothing was written")

    # Report
    figures = [("components", len(components)),
               ("macros", len(macros)),
               ("standard cells", f"{len(cells)} (fillers and decaps left out, spares counted)"),
               ("standard-cell area", f"{cell_area:.1f} um2"),
               ("spare cells", f"{len(placed_spares)} placed, {len(spares)} free, {len(used)} carry a function"),
               ("spare area", f"{spare_area:.1f} um2 ({share:.3f} %)"),
               ("spare modules", f"{len(table)} ({len(flop_modules)} with flip-flops)"),
               ("registers", len(registers)),
               ("worst distance", worst_text),
               (f"beyond {args.reach:g} um", len(beyond)),
               ("keep-out offenders", len(offenders))]
    report += ["Figures"] + [f"  {label:24}{value}" for label, value in figures] + [""]
    report += ["Modules",
               f"  {'module':8}{'centre x um':>13}{'centre y um':>13}{'cells':>7}{'free':>6}{'area um2':>10}  mix"]
    for module, entry in table.items():
        x, y = entry["centre"]
        mix = "common" if entry["mix"] == common else "differs"
        report.append(f"  {module:8}{um(x, units):13.2f}{um(y, units):13.2f}{entry['cells']:7d}{entry['free']:6d}"
                      f"{entry['area']:10.1f}  {mix}")
    report += ["", f"Common mix ({mixes[common] if mixes else 0} modules)"]
    report += [f"  {master:24}{count:5d}" for master, count in common]
    report += ["", "Spare cells by master"]
    report += [f"  {master:24}{count:5d}" for master, count in sorted(totals.items())]
    report += ["", "Farthest registers",
               f"  {'distance um':>11}  {'module':8}register"]
    for register, ranked in distances[:10]:
        if ranked:
            report.append(f"  {um(ranked[0][0], units):11.2f}  {ranked[0][1]:8}{register.name}")
        else:
            report.append(f"  {'none':>11}  {'-':8}{register.name}")
    report += ["", "Keep-out zones"]
    report += [f"  {zone}: ({um(r[0], units):.2f}, {um(r[1], units):.2f}) to ({um(r[2], units):.2f}, "
               f"{um(r[3], units):.2f})" for zone, r in zones]
    report += ["", "Keep-out offenders"] + [f"  {line}" for line in offenders or ["none"]]
    report += ["", "Spare cells that carry a function"]
    report += [f"  {name:24}{', '.join(f'{pin} {net}' for pin, net in sorted(pins.items()))}"
               for name, pins in sorted(used.items())] or ["  none"]
    short = [kind.replace("sg13g2_", "") for kind in kinds]
    report += ["", f"Free spares within {args.reach:g} um of each register block",
               "  " + ",".join(["block", "registers"] + short)]
    report += ["  " + ",".join([block, str(count)] + [str(counts[kind]) for kind in kinds])
               for block, (count, counts) in near.items()]
    report += ["", "Not checked", "  Whether the tie nets hold every input of the free spares low is not judged."]
    report += ["", "Verdict"] + [f"  FAIL: {reason}" for reason in failures]
    summary = (f"{args.level}, {len(table)} modules, spare area {share:.3f} %, {len(registers)} registers, "
               f"worst {worst_text}, {time.time() - started:.1f} s")
    if not failures:
        report.append(f"  PASS: {summary}")
    write_report(args.report, report)

    # Verdict
    for reason in failures:
        print(f"FAIL: {reason}", flush=True)
    if failures:
        say(f"FAIL on {summary}, report in {args.report}")
        return 1
    say(f"PASS on {summary}, report in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
