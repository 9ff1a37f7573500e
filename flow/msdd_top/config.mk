# Top level settings

export DESIGN_NAME = msdd_top
export SYNTH_BLACKBOXES = msdd_detector

# Floorplan
# The row holds the queue column, four instances of 668.64 um with 36 um channels and an 80 um collector strip.
# The queue column is the SRAM width, its 10 um halo and a lane of about 100 um for the ingest, queue and dispatch logic.
# The south and north strips add 120 and 150 um to the instance height, which makes the outline 2:1.
export DIE_AREA = 0 0 3400.32 1701.00
export CORE_AREA = 4.80 3.78 3395.52 1697.22
export MACRO_HALO = 10
export BUFFER_CHANNEL = 45
export PAIR_GAP = 20
export ROW_MIN_WIDTH = 15
export QUEUE_COLUMN = 528
export SOUTH_STRIP = 120
export BLOCK_CHANNEL = 36

# Pins
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PIN_CORNER_AVOIDANCE = 20
export PIN_MIN_DISTANCE = 0.96
export PIN_GROUPS = \
  {left 20-400 {clk rst_n in_*}} \
  {right * {out_*}} \
  {top 20-500 {pclk presetn apb_*}} \
  {top 540-3380 {test_mode scan_* bist_*}}

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Scan
export SCAN_CHAINS = 8
export SCAN_CHAIN_OFFSET = 48
export SCAN_MAX_LENGTH = 500
export BLOCK_SCAN_CHAINS = 12

# Placement
# A dense target keeps each unit's logic together in the narrow strips around the instances.
export PLACE_DENSITY = 0.80
