# Lean detector settings, before its spare cells
# The same RTL, floorplan, pins, grid, scan and clock tree as the released detector, with the repairs aimed at
# what sign-off and flat timing need in place of one wide margin (runs/area_recovery.rst).

include flow/msdd_detector/config.mk
CONSTRAINTS_LEVEL := msdd_detector

# Synthesis
# At high effort synthesis also builds at medium and keeps the better: 5,800 um2 less logic at the same period.
SYNTH_EFFORT := high

# Pins
# Every signal pin is copied from release 1.3.1's spare detector, so that the abstract that the top reads keeps
# its pins whatever the new placement.
PIN_LEVEL := msdd_detector_spares
export PIN_DEF := build/msdd_detector_spares/final.def

# Repairs
# Timing-driven placement and every setup repair give the slack past their target back to area. Placement keeps
# its own buffering: without it (the first attempt, runs/area_recovery.rst) the later repairs needed as many
# buffers, and synthesized logic stayed 16,000 um2 larger for want of the placer's sizing.
export REPAIR_FOR_AREA = 1
# Placement, the tree and global route time the slow corner on both Liberty revisions: the platform's 0.1.3,
# which sign-off reads, and the kit's 0.1.4, which reads the derotator's multiplier cones up to 0.28 ns slower
# and which flat timing also judges.
PLACE_CORNERS := slow slow_kit
TREE_CORNERS := slow slow_kit fast

# Clock tree and repair
# Setup is repaired on the slower revision of each path with this margin, which covers the sign-off extraction
# (0.056 ns below the flow's on release 1.3.1) and flat timing's view of the ports.
export SETUP_MARGIN = 0.1
# Hold is repaired with this margin, half the released detector's; with the inputs' ECO below, flat timing reads
# hold at +0.092 ns on revision 0.1.3 and +0.075 ns on 0.1.4 (release 1.4 run).
export HOLD_MARGIN = 0.05
# The extracted wires read the 0.1.4 view of the multiplier cones up to 0.13 ns slower than the global routes
# did, so the routed layout's ECO brings setup back to this margin on every slow view.
export ECO_SETUP_MARGIN = 0.08
# The routed layout's ECO repairs hold into the input ports 0.1 ns past the margin: the top's layout, kept as it is,
# padded its paths into the detector for release 1.3.1's detector, whose inputs took longer to their first flops,
# and flat timing on revision 0.1.4 read -0.026 ns from scan_in[45] into u_det3 without this (runs/release_1_4.rst).
export ECO_PORT_HOLD_MARGIN = 0.1
