# Top level ECO settings

# The ECO keeps the released top's settings, and only its sources and its start differ.
include flow/msdd_top/config.mk

# Sources
# Release 1.1's copy of the sources (release 1.0's with the first patch of eco/), which synthesis and the bench read
CONSTRAINTS_LEVEL := msdd_top

# Start
# The released top's routed database, rebuilt by its own level from the release's sources.
RELEASED_LEVEL := msdd_top
RELEASED_DB := build/$(RELEASED_LEVEL)/final.odb
RELEASED_NETLIST := build/$(RELEASED_LEVEL)/synth/msdd_top.v

# Repair of the edit
# The new cone is repaired to keep the slack that the released top's worst path has in the flow's own
# extraction (+0.83 ns), so that the edit does not become the top's worst path.
export ECO_SETUP_MARGIN = 0.8
