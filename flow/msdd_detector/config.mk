# Detector instance settings

export DESIGN_NAME = msdd_detector
export SYNTH_BLACKBOXES =

# Floorplan
# The core holds the placed cells and the three SRAMs at 62% (0.581 mm2 over 0.932 mm2).
# Its width of 1393 sites gives the top its 2:1 outline and leaves a lane of about 230 um east of the SRAM stack.
export DIE_AREA = 0 0 668.64 1421.28
export CORE_AREA = 4.80 3.78 663.84 1417.50
export MACRO_HALO = 10
export BUFFER_CHANNEL = 75
export SURVIVOR_GAP = 20
export ROW_MIN_WIDTH = 15

# Pins
# The data pins sit in the lane east of the buffer pair.
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PIN_CORNER_AVOIDANCE = 10
export PIN_MIN_DISTANCE = 0.96
export PIN_GROUPS = \
  {bottom 440-650 {clk rst_n smp_* res_*}} \
  {top * {cfg_* bist_* test_mode scan_*}}

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan
export SCAN_CHAINS = 12
export SCAN_CHAIN_OFFSET = 0
export SCAN_MAX_LENGTH = 500

# Placement
export PLACE_DENSITY = 0.68

# Clock tree and repair
export CTS_CLUSTER_SIZE = 8
# Setup is repaired with this margin, because the kit's Liberty revision 0.1.4 reads the derotator's multiplier
# paths up to 0.28 ns slower than revision 0.1.3, which the flow and sign-off time.
export SETUP_MARGIN = 0.4
# Hold into the SRAM inputs is repaired with this margin, which covers the fast corner's minimum wire capacitance.
export HOLD_MARGIN = 0.1

# Routing
export DIODE_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.45 Metal3 0.35 Metal4 0.1 Metal5 0.1
