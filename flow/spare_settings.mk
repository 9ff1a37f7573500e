# Spare module settings of both spare levels

# Modules are planned to reach every register within 175 um, which leaves 25 um of the 200 um bar to the spread
# of a module's cells around its centre. Centres keep 15 um clear of SRAM halos and narrow channels.
export SPARE_REACH_PLAN = 175
export SPARE_REACH = 200
export SPARE_MARGIN = 15
export SPARE_HALO = 10
export SPARE_CHANNEL = 40
export SPARE_ROUTING_LAYERS = Metal2-Metal4

# Spare area, as a share of the level's standard-cell area
export SPARE_AREA_MIN = 1.0
export SPARE_AREA_MAX = 2.0
