include = ["signoff/msdd_top.limits.toml", "signoff/msdd_top.sources.toml", "signoff/msdd_top.common.toml", "signoff/msdd_top.release_1_3_1_bench.toml"]
# Release 1.3.1's copy of the sources, with the three patches of eco/: its RTL, bench and model are the top's.
design = "build/eco_1_3_1/design.json"

# Release 1.3.1's metal ECO top, its layout unchanged, over the lean detector
[files]
synth = "build/msdd_top_metal_eco/synth/msdd_top.v"
def = "build/msdd_top_lean/final.def"
gds = "build/msdd_top_lean/final.gds"

# Lean detector's whole run, which the BIST-mode IR check points at its own run of the detector with -D
[vars]
detector_report = "build/signoff/msdd_detector_lean/report.json"

# Hardened detector of release 1.4: the same abstract as release 1.3.1's, a new layout, timing views and GDS
[[macro]]
name = "msdd_detector"
lef = "build/msdd_detector_lean/abstract/msdd_detector.lef"
gds = "build/msdd_detector_lean/final.gds"
lib = { slow = "build/msdd_detector_lean/abstract/msdd_detector_slow.lib", typical = "build/msdd_detector_lean/abstract/msdd_detector_typ.lib", fast = "build/msdd_detector_lean/abstract/msdd_detector_fast.lib" }
report = "$detector_report"

# The top's layout is release 1.3.1's in every cell, place, wire and via; only the detector inside differs.
[frozen]
start = "build/msdd_top_metal_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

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

[[goal]]
figure = "nets_rerouted"
max = 0
