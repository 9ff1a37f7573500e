# Release 2.2's top check settings

include flow/msdd_top/check.mk

# The spare level has no placement stage of its own, so the floorplan and scan check reads its routed layout.
CHECK_DB := build/msdd_top_r22/final.odb
