# Release 2.1's detector check settings

include flow/msdd_detector/check.mk

# The specification's 62% is a ceiling here: the routed layout, spare cells counted, is held to it.
export UTILIZATION_MAX = 0.62

# The spare level has no placement stage of its own, so the floorplan and scan check reads its routed layout.
CHECK_DB := build/msdd_detector_r21/final.odb
