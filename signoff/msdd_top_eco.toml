include = ["signoff/msdd_top.limits.toml", "signoff/msdd_top.sources.toml", "signoff/msdd_top.common.toml", "signoff/msdd_top.patched_bench.toml"]
# The patched copy of the sources, which make LEVEL=msdd_top_eco eco-source writes
design = "build/eco/design.json"

[files]
synth = "build/msdd_top_eco/synth/msdd_top.v"
def = "build/msdd_top_eco/final.def"
gds = "build/msdd_top_eco/final.gds"

# Hardened detector
[[macro]]
name = "msdd_detector"
lef = "$detector_views/msdd_detector.lef"
gds = "build/msdd_detector/final.gds"
lib = { slow = "$detector_views/msdd_detector_slow.lib", typical = "$detector_views/msdd_detector_typ.lib", fast = "$detector_views/msdd_detector_fast.lib" }

# ECO on the released top
# The edit adds the new cone of DROPPED's registers and takes out the old one, so the netlist and the logic
# change. Ports, pins, outline, every released cell's place and the clock tree must not.
[frozen]
start = "build/msdd_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_06022_", "_06023_", "_06024_", "_06025_", "_06026_", "_06027_", "_06028_", "_06029_", "_06030_", "_06031_", "_06032_", "_06033_", "_06034_", "_06035_", "_06036_", "_06037_", "_06038_", "_06039_", "_06040_", "_06041_", "_06042_", "_06043_", "_06044_", "_06045_", "_06046_", "_06047_", "_06048_", "_06049_", "_06050_", "_06051_", "_06052_", "_06053_", "_06054_", "_06055_", "_06056_", "rebuffer2676", "rebuffer2677"]
reason = "the edit removes the old cone of DROPPED's registers, which drives nothing once the registers read the new one: the 35 gates of the released synthesis (_06022_ to _06056_) and the two repair buffers on u_ingest.drops_seen[0], which fed only them"

# Goals of the ECO
# From the patched netlist's cone: 16 registers change, 52 cells come in and 35 go, with 52 new nets and 18 cone inputs.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

# Release 1.0: setup +0.759 ns and hold +0.119 ns
[[goal]]
figure = "setup_slack_ns"
min = 0.659

[[goal]]
figure = "hold_slack_ns"
min = 0.099
