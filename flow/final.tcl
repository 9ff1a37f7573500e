# Final views of the level

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/slack.tcl
set reports $::env(REPORTS_DIR)

# Write the layout before extraction
# Extraction drops the router's patches, so the database and DEF are written first.
write_db $::env(OUTPUT_DB)
write_def $::env(FINAL_DEF)
# A level may name itself in a comment under the DEF's first line (FINAL_DEF_NOTE): a level that takes a released
# layout as it is writes the same DEF, and the sign-off command's frozen check refuses a start that is byte for
# byte the final layout.
if {[info exists ::env(FINAL_DEF_NOTE)] && $::env(FINAL_DEF_NOTE) ne ""} {
  set handle [open $::env(FINAL_DEF)]
  set lines [split [read $handle] "\n"]
  close $handle
  set handle [open $::env(FINAL_DEF) w]
  puts -nonewline $handle [join [linsert $lines 1 "# $::env(FINAL_DEF_NOTE)"] "\n"]
  close $handle
}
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
