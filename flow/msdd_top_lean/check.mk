# Lean top check settings

include flow/msdd_top/check.mk

# The lean top has no placement stage of its own, so the floorplan and scan check reads its routed layout.
CHECK_DB := build/msdd_top_lean/final.odb
