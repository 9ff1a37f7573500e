# Detector instance settings

export DESIGN_NAME = msdd_detector
export SYNTH_BLACKBOXES =

# Floorplan
# The core holds the scan netlist's cells and the three SRAMs at 62% (0.565 mm2 over 0.911 mm2).
# Its width leaves about 120 um between the buffer pair and the survivor memory for the data pins.
export DIE_AREA = 0 0 787.20 1179.36
export CORE_AREA = 4.80 3.78 782.40 1175.58
export MACRO_HALO = 10
export BUFFER_CHANNEL = 45
export ROW_MIN_WIDTH = 15

# Pins
# The data pins sit in the gap between the buffer pair and the survivor memory.
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PIN_CORNER_AVOIDANCE = 10
export PIN_MIN_DISTANCE = 0.96
export PIN_GROUPS = \
  {bottom 432-535 {clk rst_n smp_* res_*}} \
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
