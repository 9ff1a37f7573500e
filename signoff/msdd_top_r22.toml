include = ["signoff/msdd_top.limits.toml", "signoff/msdd_top_r2.sources.toml", "signoff/msdd_top.common.toml", "signoff/msdd_top.bench.toml", "signoff/msdd_top_r22.crossings.toml"]
# Release 2.2's sources
design = "design.json"

# Release 2.2's top: the RTL with the mended reset crossings laid out again on release 2.1's settings, outline and
# pins around four of release 2.1's detectors, then given spare cells
[files]
synth = "build/msdd_top_r22_base/synth/msdd_top.v"
def = "build/msdd_top_r22/final.def"
gds = "build/msdd_top_r22/final.gds"

# Release 2.1's detector's whole run around release 2.2's top RTL, which the BIST-mode IR check points at its own run of the detector with -D
[vars]
detector_report = "build/signoff/msdd_detector_r21/report.json"

# Hardened detector of release 2.1, unchanged
[[macro]]
name = "msdd_detector"
lef = "build/msdd_detector_r21/abstract/msdd_detector.lef"
gds = "build/msdd_detector_r21/final.gds"
lib = { slow = "build/msdd_detector_r21/abstract/msdd_detector_slow.lib", typical = "build/msdd_detector_r21/abstract/msdd_detector_typ.lib", fast = "build/msdd_detector_r21/abstract/msdd_detector_fast.lib" }
report = "$detector_report"

# Spares on the base level
# The stage adds spare modules on free sites of the top's own regions and routes only their tie nets, so every
# cell, wire, pin and clock tree cell of the base level must stay as it was, and the logic of its cells with it.
[frozen]
start = "build/msdd_top_r22_base/final.def"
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

# Power recovery: workload power at least 10% below release 2.0's 202.78 mW (release 2.0 run at 588e407)
[[goal]]
figure = "power_mw"
max = 182.5
