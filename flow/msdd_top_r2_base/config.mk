# Release 2.0's top settings, before its spare cells
# The top from the folded sources, synthesized and laid out afresh on release 2.0's outline around four of
# release 2.0's detectors (doc/floorplan.rst, section Release 2.0's outline).

include flow/msdd_top/config.mk
CONSTRAINTS_LEVEL := msdd_top
DETECTOR_LEVEL := msdd_detector_r2

# Floorplan
# Release 1.x's width, queue column, channels and strips, 64.26 um taller with the taller detector
export DIE_AREA = 0 0 3472.32 1765.26
export CORE_AREA = 4.80 3.78 3467.52 1761.48
