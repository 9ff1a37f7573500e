# Detailed route

source $::env(FLOW_DIR)/load.tcl
set reports $::env(REPORTS_DIR)

# Fill the rows before routing
# Only plain fill cells are used, because the kit's decap cells break a Metal1 rule.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route on the tracks
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Check antennas and wiring
check_antennas -report_file $reports/route_antennas.rpt

write_db $::env(OUTPUT_DB)
