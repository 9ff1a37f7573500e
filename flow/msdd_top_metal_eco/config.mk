# Top level metal-only ECO settings

# The metal ECO keeps the spare top's settings, and only its sources, its start and its stage differ.
include flow/msdd_top_spares/config.mk

# Sources
# The patches of release 1.3 are applied in order to a copy of the sources, which synthesis reads for the
# equivalence check and the bench reads for sign-off. The layout itself is edited in metal alone.
RTL_FILES := $(release.1.3.source)/rtl/msdd_pkg.sv \
  $(patsubst rtl/%,$(release.1.3.source)/rtl/%,$(filter-out rtl/msdd_pkg.sv,$(sort $(wildcard rtl/*.sv))))
CONSTRAINTS_LEVEL := msdd_top

# Start
# The spare top's routed database, with the spare detector inside it. The spare top's logic is the ECO top's
# synthesis, to which the spare stage adds only unconnected cells.
RELEASED_LEVEL := msdd_top_spares
RELEASED_DB := build/msdd_top_spares/final.odb
RELEASED_NETLIST := build/msdd_top_eco/synth/msdd_top.v
DETECTOR_LEVEL := msdd_detector_spares

# Routing of the changed nets
# The changed nets are routed on Metal2 to Metal5, inside the layers that a fix of the top may change, with every
# other wire within the window's margin of their pins held as an obstruction.
export METAL_ECO_ROUTING_LAYERS = Metal2-Metal5
export METAL_ECO_WINDOW_MARGIN = 20
