# Release 2.2's top settings, before its spare cells

# Release 2.1's settings, clock gates, outline and pins, over the mended reset crossings
include flow/msdd_top_r21_base/config.mk


# Repair
# With release 2.1's settings the repairs stopped 0.46 ns short on the detectors' BIST done into the mode unit's
# hold register, a path of 4 ns of buffered wire across the row of instances, because each further step cost more
# cell area than their price of timing allowed. The top's rows are three quarters free, so its repairs price one
# percent of the period at 20 percent of cell area.
export REPAIR_PERIOD_WEIGHT = 20
