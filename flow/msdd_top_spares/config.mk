# Top level spare cell settings

# The spare level keeps the ECO top's settings and sources, and only its start and its detector differ.
include flow/msdd_top_eco/config.mk

# Start
RELEASED_LEVEL := msdd_top_eco
DETECTOR_LEVEL := msdd_detector_spares

# Spare modules
include flow/spare_settings.mk
# The top's registers lie in strips 3.4 mm long, and reaching all of them within the plan's distance takes
# 32 modules, 3.8% of its standard-cell area, so the reach stands and the area bar is raised to 4%.
export SPARE_AREA_MAX = 4.0
