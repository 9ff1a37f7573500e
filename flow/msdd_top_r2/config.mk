# Release 2.0's top settings: spare cells on its base level

# The spare level keeps the base level's settings, and only its start differs.
include flow/msdd_top_r2_base/config.mk

# Start
RELEASED_LEVEL := msdd_top_r2_base

# Spare modules
include flow/spare_settings.mk
# The top's registers lie in long, thin strips around the instances, and reaching all of them within the plan's
# distance takes more modules than 2% of its standard-cell area holds (release 1.2 placed 3.8%), so the reach
# stands and the area bar is raised to 4%.
export SPARE_AREA_MAX = 4.0
# As on release 2.0's detector, the router took a released wire's Metal2 track into a spare pin whose free track
# stood beside it (runs/release_2_0.rst), so a pin's free track must stand clear of the wires beside it by 0.6 um.
export SPARE_VIA_ROOM = 0.6
