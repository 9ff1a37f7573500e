# Drafthorse-MSDD metal ECO top: the routed layout, its macros and the change's frozen lines and goals, which
# every release of this layout shares

# The routed netlist against a synthesis of the patched sources
[files]
synth = "build/msdd_top_metal_eco/synth/msdd_top.v"
def = "build/msdd_top_metal_eco/final.def"
gds = "build/msdd_top_metal_eco/final.gds"

# Spare detector's whole run, which the BIST-mode IR check points at its own run of the detector with -D
[vars]
detector_report = "build/signoff/msdd_detector_spares/report.json"

# Hardened detector with its own spares, unchanged since release 1.2
[[macro]]
name = "msdd_detector"
lef = "build/msdd_detector_spares/abstract/msdd_detector.lef"
gds = "build/msdd_detector_spares/final.gds"
lib = { slow = "build/msdd_detector_spares/abstract/msdd_detector_slow.lib", typical = "build/msdd_detector_spares/abstract/msdd_detector_typ.lib", fast = "build/msdd_detector_spares/abstract/msdd_detector_fast.lib" }
report = "$detector_report"

# Metal-only change on the spare top
# Ten spare cells of module m28 take the access rules and the ACCESS_ERROR flag by wires and vias alone, so
# every cell keeps its place and size, and the base layers stay those of release 1.2.
[frozen]
start = "build/msdd_top_spares/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
# Layers whose wires must not change: the fix may use Metal1 to TopMetal1 and their vias (Integration).
layers = ["TopVia2", "TopMetal2"]
except = ["spare_m28_flop0"]
reason = "spare_m28_flop0 becomes the ACCESS_ERROR register: its clock pin moves onto the pclk leaf net clknet_leaf_9_pclk, so clock_tree counts a new sink"

# Goals of the change
# From the plan (runs/eco_access_error.rst): pins move on released cells alone.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Ten new nets, fifteen released nets that gain or lose a pin, three tie nets that keep some of their cells,
# and three nets left without readers
[[goal]]
figure = "nets_rerouted"
max = 31

# Release 1.2: setup +0.759 ns and hold +0.119 ns. The change sits in the pclk domain, whose paths have
# several nanoseconds of setup slack, and its new wires couple to at most their neighbours; 10 ps bounds that.
[[goal]]
figure = "setup_slack_ns"
min = 0.749

[[goal]]
figure = "hold_slack_ns"
min = 0.109
