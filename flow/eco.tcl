# ECO on the routed layout

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/slack.tcl
set reports $::env(REPORTS_DIR)

# Time the routed layout on extracted wires
extract_for_timing $reports/eco.spef
write_slack_table $reports/eco_before.rpt

# Repair what misses setup or falls inside the hold margin, in one incremental round
# The hold repairs before routing judge estimated wires, which read some short paths up to 0.05 ns slower than
# the extraction does, so hold is brought back to its margin here on the extracted wires.
set misses 0
foreach corner $::env(CORNERS) {
  lassign [corner_slack $corner max] setup_worst
  lassign [corner_slack $corner min] hold_worst
  if {$setup_worst < 0 || $hold_worst < $::env(HOLD_MARGIN)} {
    incr misses
  }
}
if {$misses > 0} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_buffer_removal -setup_margin 0
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  check_antennas -report_file $reports/eco_antennas.rpt
  extract_for_timing $reports/eco.spef
  write_slack_table $reports/eco_after.rpt
} else {
  puts "eco: both corners meet setup, and hold with its margin, nothing to repair"
}

write_db $::env(OUTPUT_DB)
