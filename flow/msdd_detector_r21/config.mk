# Release 2.1's detector settings: spare cells on its base level

# The spare level keeps the base level's settings, and only its start differs.
include flow/msdd_detector_r21_base/config.mk

# Start
RELEASED_LEVEL := msdd_detector_r21_base

# Spare modules, to release 1.2's plan, with release 2.0's clearance of a pin's free track
include flow/spare_settings.mk
export SPARE_VIA_ROOM = 0.6
