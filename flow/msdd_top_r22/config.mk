# Release 2.2's top settings: spare cells on its base level

# The spare level keeps the base level's settings, and only its start differs.
include flow/msdd_top_r22_base/config.mk

# Start
RELEASED_LEVEL := msdd_top_r22_base

# Spare modules, with release 2.1's reach, area bar and clearance of a pin's free track
include flow/spare_settings.mk
export SPARE_AREA_MAX = 4.0
export SPARE_VIA_ROOM = 0.6
