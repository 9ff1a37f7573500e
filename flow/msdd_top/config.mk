# Top level settings

export DESIGN_NAME = msdd_top
export SYNTH_BLACKBOXES = msdd_detector

# Floorplan
# The row holds the queue column, four instances of 668.64 um with 36 um channels and an 80 um collector strip.
# The queue column is the SRAM width, its 10 um halo and a lane of about 170 um for the ingest, queue and dispatch logic.
# The south and north strips add 120 and 150 um to the instance height, which makes the outline 2:1.
export DIE_AREA = 0 0 3472.32 1701.00
export CORE_AREA = 4.80 3.78 3467.52 1697.22
export MACRO_HALO = 10
export BUFFER_CHANNEL = 95
export PAIR_GAP = 20
export ROW_MIN_WIDTH = 15
export QUEUE_COLUMN = 600
export QUEUE_WEST_GAP = 15
export SOUTH_STRIP = 120
export BLOCK_CHANNEL = 36

# Pins
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PIN_CORNER_AVOIDANCE = 20
export PIN_MIN_DISTANCE = 0.96
export PIN_GROUPS = \
  {left 15-100 {clk rst_n in_*}} \
  {right * {out_*}} \
  {top 20-570 {pclk presetn apb_*}} \
  {top 610-3450 {test_mode scan_* bist_*}}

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
export PLACE_DENSITY = 0.65

# Clock tree and repair
export CTS_CLUSTER_SIZE = 8
# Setup is repaired with this margin, because sign-off read the routed top 0.095 ns worse than the flow's own
# extraction, and the west inputs into the queue's write registers kept only +0.020 ns at a margin of 0.05.
export SETUP_MARGIN = 0.2
# Hold into the SRAM inputs is repaired with this margin, which covers the fast corner's minimum wire capacitance.
export HOLD_MARGIN = 0.1
# Output ports are repaired to a hold budget 0.15 ns tighter than sign-off's. The flow's budget register shares
# up to 0.105 ns of the tree with the output registers, where flat timing's shares 0.04 ns, and the kit's Liberty
# revision 0.1.4 reads the shortest output path 0.064 ns faster than revision 0.1.3.
export PORT_HOLD_MARGIN = 0.15

# Routing
export DIODE_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.45 Metal3 0.35 Metal4 0.1 Metal5 0.1 TopMetal1 0
