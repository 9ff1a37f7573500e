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
# A level may also bring setup back to a margin here (ECO_SETUP_MARGIN), where its extraction reads a corner
# slower than its global routes did.
set setup_margin 0
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set misses 0
foreach corner $::env(CORNERS) {
  lassign [corner_slack $corner max] setup_worst
  lassign [corner_slack $corner min] hold_worst
  if {$setup_worst < $setup_margin || $hold_worst < $::env(HOLD_MARGIN)} {
    incr misses
  }
}
if {$misses > 0} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin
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
  puts "eco: every corner meets setup and hold with their margins, nothing to repair"
}

write_db $::env(OUTPUT_DB)
