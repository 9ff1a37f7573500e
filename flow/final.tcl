# Final views of the level

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/slack.tcl
set reports $::env(REPORTS_DIR)

# Write the layout before extraction
# Extraction drops the router's patches, so the database and DEF are written first.
write_db $::env(OUTPUT_DB)
write_def $::env(FINAL_DEF)
write_verilog $::env(FINAL_NETLIST)

# Extract and time the routed layout
extract_for_timing $::env(FINAL_SPEF)
write_slack_table $reports/final_slack.rpt
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
report_design_area > $reports/final_area.rpt

# Measure latency and skew
set ::env(CLOCK_REPORT) $reports/clock_final.rpt
source $::env(FLOW_DIR)/clock_report.tcl
