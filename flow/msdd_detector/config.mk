# Detector instance settings

export DESIGN_NAME = msdd_detector
export SYNTH_BLACKBOXES =

# Floorplan
# The core holds the scan netlist's cells and the three SRAMs at 62% (0.979 mm2 over 1.581 mm2).
# Its width of 858.72 um keeps the top twice as wide as it is tall.
export DIE_AREA = 0 0 868.32 1848.42
export CORE_AREA = 4.80 3.78 863.52 1844.64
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
  {bottom 440-610 {clk rst_n smp_* res_*}} \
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
