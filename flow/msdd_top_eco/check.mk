# Top level ECO check settings

include flow/msdd_top/check.mk

# The ECO has no placement stage of its own, so the floorplan and scan check reads its routed layout.
CHECK_DB := build/msdd_top_eco/final.odb
