# GDS stream-out of a routed level

import os
import sys

import pya

design = os.environ["DESIGN_NAME"]
def_file = os.environ["FINAL_DEF"]
gds_file = os.environ["FINAL_GDS"]
# The reader takes relative paths from the DEF's folder, so every path is made absolute.
lef_files = [os.path.abspath(path) for path in
             [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()]
cell_files = [os.path.abspath(path) for path in [os.environ["SC_GDS"]] + os.environ["ADDITIONAL_GDS"].split()]
block_files = [os.path.abspath(path) for path in os.environ.get("BLOCK_GDS", "").split()]

# Read the DEF with every library cell taken from its GDS
# Mode 2 never draws a cell from its LEF, so a missing layout leaves an empty cell, which the check below catches.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.environ["KLAYOUT_MAP"]
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = cell_files
config.produce_cell_outlines = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file} with {len(cell_files)} cell libraries")

# Merge each hardened block's own GDS
# Its cells replace the empty block cell and the library cells of the same name, so no cell appears twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in block_files:
    layout.read(path, merge)
    print(f"gds: merged {path}")

# Name the top cell after the design
top = layout.top_cell()
if top.name != design:
    top.name = design

# Fail on a placed cell without layout
# Only the cells placed in the level are checked, because the SRAMs hold empty placeholder cells of their own.
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    print(f"gds: {len(empty)} placed cells have no layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# Write the stream
layout.write(gds_file)
print(f"gds: wrote {gds_file}, {layout.cells()} cells, top {top.name} "
      f"{top.bbox().width() * layout.dbu:.2f} x {top.bbox().height() * layout.dbu:.2f} um")
