# Lean top settings

# Release 1.3.1's metal ECO top, taken as it is, over the lean detector: only the detector's views and GDS differ.
include flow/msdd_top_metal_eco/config.mk

# Start
RELEASED_LEVEL := msdd_top_metal_eco
DETECTOR_LEVEL := msdd_detector_lean
