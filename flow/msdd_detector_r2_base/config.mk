# Release 2.0's detector settings, before its spare cells
# The detector's RTL on release 2.0's outline (doc/floorplan.rst, section Release 2.0's outline), laid out from
# synthesis with the repairs that release 1.4's lean detector proved (runs/area_recovery.rst).

include flow/msdd_detector_lean_base/config.mk

# Floorplan
# Release 1.x's width and SRAM stack, 17 rows taller: 391 rows, aimed at 61% with spare cells, one point under
# the specification's 62%, from release 1.4's routed area.
export DIE_AREA = 0 0 668.64 1485.54
export CORE_AREA = 4.80 3.78 663.84 1481.76

# Pins
# Placed by release 1.x's pin scheme (the detector's PIN_GROUPS): the south data pins face the bus stages in the
# top's south strip, the rest spread along the north edge. Nothing is copied from a released DEF.
PIN_LEVEL :=
export PIN_DEF :=
