include = ["signoff/msdd_top.limits.toml", "signoff/msdd_top.sources.toml", "signoff/msdd_top.common.toml", "signoff/msdd_top.patched_bench.toml"]
# The patched copy of the sources, which make LEVEL=msdd_top_eco eco-source writes
design = "build/eco/design.json"

# The spare top's netlist is the ECO top's synthesis with spare cells added to its layout
[files]
synth = "build/msdd_top_eco/synth/msdd_top.v"
def = "build/msdd_top_spares/final.def"
gds = "build/msdd_top_spares/final.gds"

# Spare detector's whole run, which the BIST-mode IR check points at its own run of the detector with -D
[vars]
detector_report = "build/signoff/msdd_detector_spares/report.json"

# Hardened detector with its own spares
# The block keeps its master name, and its whole run is the spare detector's.
[[macro]]
name = "msdd_detector"
lef = "build/msdd_detector_spares/abstract/msdd_detector.lef"
gds = "build/msdd_detector_spares/final.gds"
lib = { slow = "build/msdd_detector_spares/abstract/msdd_detector_slow.lib", typical = "build/msdd_detector_spares/abstract/msdd_detector_typ.lib", fast = "build/msdd_detector_spares/abstract/msdd_detector_fast.lib" }
report = "$detector_report"

# Spares on the released ECO top
# The stage adds spare modules on free sites of the top's own regions and routes only their tie nets, so every
# released cell, wire, pin and clock tree cell must stay as it was, and the logic of the released cells with it.
[frozen]
start = "build/msdd_top_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*_flop*"]
reason = "the spare flops (64, two a module) are registers that the released layout lacks, so logic and clock_tree count them as added; their clock, reset and every other input are tied low, so they join no clock net and hold no state"

# Goals of the spare stage
# From the plan: 32 modules of 21 cells each (doc/floorplan.rst, section Spare cells).
[[goal]]
figure = "cells_added"
min = 672
max = 672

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
max = 192

# Release 1.1: setup +0.759 ns and hold +0.119 ns. The spares join no released net, and the detector's models
# move by its own tie wires' coupling alone; 10 ps bounds that.
[[goal]]
figure = "setup_slack_ns"
min = 0.749

[[goal]]
figure = "hold_slack_ns"
min = 0.109
