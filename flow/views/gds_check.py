# GDS content of a level's view

import os
import re
import sys

import pya

design = os.environ["DESIGN_NAME"]
gds_file = os.environ["VIEW_GDS"]
netlist = os.environ["VIEW_NETLIST"]
# Each macro as NAME=GDS, the reference layout that its cell must equal
references = dict(item.split("=", 1) for item in os.environ["VIEW_MACRO_GDS"].split())
spoil = os.environ.get("VIEW_SPOIL", "") == "1"
failures = []


def fail(message):
    print(f"FAIL: {message}")
    failures.append(message)


def shape_counts(layout):
    """Shapes of each cell with everything below it, from the leaves up."""
    layers = list(layout.layer_indexes())
    counts = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        total = sum(cell.shapes(layer).size() for layer in layers)
        for instance in cell.each_inst():
            total += instance.size() * counts[instance.cell_index]
        counts[index] = total
    return counts


# Read the level's GDS
layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{gds_file} has the top cells {' '.join(tops)}, not {design} alone")
top = layout.cell(design)
if top is None:
    print(f"gds check: {design} failed, no cell {design} in {gds_file}")
    sys.exit(1)

# Empty one macro on request
# The self-test clears the first macro's cell, which must then fail as empty.
if spoil:
    victim = layout.cell(next(iter(references)))
    victim.clear()
    print(f"gds check: spoiled, {victim.name} emptied")

counts = shape_counts(layout)
print(f"gds check: {design} has {layout.cells()} cells and {counts[top.cell_index()]} shapes")

# Count the macro instances that the netlist places
placed = {name: 0 for name in references}
instance_line = re.compile(r"^\s*(\S+)\s+\S+\s*\(")
with open(netlist) as handle:
    for line in handle:
        match = instance_line.match(line)
        if match and match.group(1) in placed:
            placed[match.group(1)] += 1

# Compare each macro with the netlist and with its own layout
for name, reference_file in references.items():
    cell = layout.cell(name)
    in_gds = sum(1 for instance in top.each_inst() for _ in range(instance.size()) if instance.cell.name == name)
    if in_gds != placed[name]:
        fail(f"{name} is placed {in_gds} times in {gds_file} and {placed[name]} times in {netlist}")
    if cell is None:
        fail(f"{name} has no cell in {gds_file}")
        continue
    shapes = counts[cell.cell_index()]
    if shapes == 0:
        fail(f"{name} is empty in {gds_file}, so its {in_gds} instances refer to a cell with no shapes")
        continue
    reference = pya.Layout()
    reference.read(reference_file)
    expected_cell = reference.cell(name) if reference.cell(name) is not None else reference.top_cell()
    expected = shape_counts(reference)[expected_cell.cell_index()]
    size = cell.dbbox()
    expected_size = expected_cell.dbbox()
    if shapes != expected or size != expected_size:
        fail(f"{name} in {gds_file} has {shapes} shapes over {size}, its own layout {reference_file} "
             f"has {expected} over {expected_size}")
    else:
        print(f"gds check: {name}, {in_gds} instances, {shapes} shapes as in {reference_file}")

if failures:
    print(f"gds check: {design} failed, problems: {len(failures)}")
    sys.exit(1)
print(f"gds check: {design} passed, every macro cell holds its own layout")
