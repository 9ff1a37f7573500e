# Release 2.0's detector settings: spare cells on its base level

# The spare level keeps the base level's settings, and only its start differs.
include flow/msdd_detector_r2_base/config.mk

# Start
RELEASED_LEVEL := msdd_detector_r2_base

# Spare modules, to release 1.2's plan
include flow/spare_settings.mk
# On this layout the router took a released wire's Metal2 track into two spare pins whose free track stood
# beside it (runs/release_2_0.rst), so a pin's free track must stand clear of the wires beside it by 0.6 um.
export SPARE_VIA_ROOM = 0.6
