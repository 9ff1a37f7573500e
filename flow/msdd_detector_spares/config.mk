# Detector spare cell settings

# The spare level keeps the released detector's settings, and only its start differs.
include flow/msdd_detector/config.mk
CONSTRAINTS_LEVEL := msdd_detector

# Start
RELEASED_LEVEL := msdd_detector

# Spare modules
include flow/spare_settings.mk
