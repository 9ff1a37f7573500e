# Global route

source $::env(FLOW_DIR)/load.tcl

# Protect the nets that cross a detector's edge
if {[llength [get_cells -quiet -filter "ref_name == $::env(BLOCK_MASTER)" *]] > 0} {
  source $::env(FLOW_DIR)/block_diodes.tcl
  global_connect
  detailed_placement
}

# Leave room on the lower layers
# Metal2 and Metal3 carry the pin access of every cell, and crowding them slows detailed routing.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route on the gcell grid
set reports $::env(REPORTS_DIR)
file delete -force $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair timing on the routed estimate
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_buffer_removal -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes
global_route -start_incremental
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose

# Route the final netlist again from scratch
# Incremental rounds leave a few gcell edges a track over, which a full route clears.
global_route
check_antennas -report_file $reports/groute_antennas.rpt

# Report timing on the routed estimate
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/groute_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $reports/groute_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_drv.rpt
report_worst_slack -max -digits 3 > $reports/groute_summary.rpt
report_worst_slack -min -digits 3 >> $reports/groute_summary.rpt
report_tns -digits 3 >> $reports/groute_summary.rpt
report_design_area >> $reports/groute_summary.rpt
puts [exec cat $reports/groute_summary.rpt]

write_db $::env(OUTPUT_DB)
