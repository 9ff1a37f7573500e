include = ["signoff/msdd_detector.limits.toml", "signoff/msdd_detector.common.toml", "signoff/msdd_detector.release_1_0_bench.toml"]
# Release 1.0's copy of the sources, whose detector RTL and top bench the release was signed off with
design = "build/release_1_0/msdd_detector.json"

# The spare level's netlist is the released detector's synthesis with spare cells added to its layout
[files]
synth = "build/msdd_detector/synth/msdd_detector.v"
def = "build/msdd_detector_spares/final.def"
gds = "build/msdd_detector_spares/final.gds"

# Spares on the released detector
# The stage adds spare modules on free sites and routes only their tie nets, so every released cell, wire,
# pin and clock tree cell must stay as it was, and the logic of the released cells with it.
[frozen]
start = "build/msdd_detector/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*_flop*"]
reason = "the spare flops (56, two a module) are registers that the released layout lacks, so logic and clock_tree count them as added; their clock, reset and every other input are tied low, so they join no clock net and hold no state"

# Goals of the spare stage
# From the plan: 28 modules of 21 cells each (doc/floorplan.rst, section Spare cells).
[[goal]]
figure = "cells_added"
min = 588
max = 588

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Six tie nets a module, and no released net
[[goal]]
figure = "nets_rerouted"
max = 168

# Release 1.0: setup +0.470 ns and hold +0.130 ns. The spares join no released net, so only the coupling of
# the new tie wires to their neighbours can move a path; 10 ps bounds that.
[[goal]]
figure = "setup_slack_ns"
min = 0.460

[[goal]]
figure = "hold_slack_ns"
min = 0.120
