# Lean detector settings: spare cells on the lean detector

# The spare level keeps the lean detector's settings, and only its start differs.
include flow/msdd_detector_lean_base/config.mk

# Start
RELEASED_LEVEL := msdd_detector_lean_base

# Spare modules, to release 1.2's plan
include flow/spare_settings.mk
