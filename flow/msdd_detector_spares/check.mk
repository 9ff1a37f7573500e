# Detector spare cell check settings

include flow/msdd_detector/check.mk

# The spare level has no placement stage of its own, so the floorplan and scan check reads its routed layout.
CHECK_DB := build/msdd_detector_spares/final.odb
