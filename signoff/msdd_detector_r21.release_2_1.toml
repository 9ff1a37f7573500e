include = ["signoff/msdd_detector.limits.toml", "signoff/msdd_detector.common.toml", "signoff/msdd_detector.bench.toml"]
# Release 2.1's copy of the sources: the detector's RTL, and release 2.1's top RTL and bench around it
name = "msdd_detector_r21"
design = "build/release_2_1/msdd_detector_r2.json"

# Release 2.1's detector: the RTL with its inferred clock gates laid out on release 2.0's outline and pins, then
# given spare cells
[files]
synth = "build/msdd_detector_r21_base/synth/msdd_detector.v"
def = "build/msdd_detector_r21/final.def"
gds = "build/msdd_detector_r21/final.gds"

# Spares on the base level
# The stage adds spare modules on free sites and routes only their tie nets, so every cell, wire, pin and clock
# tree cell of the base level must stay as it was, and the logic of its cells with it.
[frozen]
start = "build/msdd_detector_r21_base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*_flop*"]
reason = "the spare flops (two a module) are registers that the base layout lacks, so logic and clock_tree count them as added; their clock, reset and every other input are tied low, so they join no clock net and hold no state"

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Power recovery: workload power at least 10% below release 2.0's 45.77 mW (release 2.0 run at 588e407)
[[goal]]
figure = "power_mw"
max = 41.2
