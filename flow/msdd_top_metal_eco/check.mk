# Top level metal-only ECO check settings

include flow/msdd_top/check.mk

# The metal ECO has no placement stage of its own, so the floorplan and scan check reads its routed layout.
CHECK_DB := build/msdd_top_metal_eco/final.odb
