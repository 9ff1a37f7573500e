# Lean detector settings, before its spare cells
# The same RTL, floorplan, pins, grid, scan and clock tree as the released detector, with the repairs aimed at
# what sign-off and flat timing need in place of one wide margin (runs/area_recovery.rst).

include flow/msdd_detector/config.mk
CONSTRAINTS_LEVEL := msdd_detector

# Pins
# Every signal pin is copied from release 1.3.1's spare detector, so that the abstract that the top reads keeps
# its pins whatever the new placement.
PIN_LEVEL := msdd_detector_spares
export PIN_DEF := build/msdd_detector_spares/final.def

# Placement
# Timing-driven placement weights nets by slack but leaves buffering and sizing to the repairs on the legal
# placement: its own buffering on rough wires kept 3,047 buffers (21,074 um2) in the released detector.
export PLACE_KEEP_RESIZE = 0
# Placement, the tree and global route time the slow corner on both Liberty revisions: the platform's 0.1.3,
# which sign-off reads, and the kit's 0.1.4, which reads the derotator's multiplier cones up to 0.28 ns slower
# and which flat timing also judges.
PLACE_CORNERS := slow slow_kit
TREE_CORNERS := slow slow_kit fast

# Clock tree and repair
# Setup is repaired on the slower revision of each path with this margin, which covers the sign-off extraction
# (0.056 ns below the flow's on release 1.3.1) and flat timing's view of the ports.
export SETUP_MARGIN = 0.1
