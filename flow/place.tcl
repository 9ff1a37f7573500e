# Placement

source $::env(FLOW_DIR)/load.tcl

# Place for timing
# A level may keep timing-driven placement from buffering and sizing on its own rough wires (PLACE_KEEP_RESIZE 0),
# and leave that to the repairs on the legal placement below.
set keep_resize {}
if {[info exists ::env(PLACE_KEEP_RESIZE)] && $::env(PLACE_KEEP_RESIZE) ne ""} {
  set keep_resize [list -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)]
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) {*}$keep_resize

# Buffer the ports
# Sign-off wants a buffer between every switching port and the logic behind it.
buffer_ports

# Repair slew, load and fanout, then setup, and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_buffer_removal
repair_design
detailed_placement

# Repair setup again on legal places
# Legalization moves the top's long reset and bus trees off the places that the first repair timed, which cost up to 1.3 ns of recovery.
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal
repair_design
detailed_placement
check_placement -verbose

# Report placed timing
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_worst_slack -max -digits 3 > $reports/place_summary.rpt
report_tns -digits 3 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
puts [exec cat $reports/place_summary.rpt]

write_db $::env(OUTPUT_DB)
