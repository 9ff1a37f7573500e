# Clock tree

source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# Build the tree from the clock ports
# Leaves drive at most 8 pins, because the kit's fanout limit of 8 holds on clock nets too.
# No skew bound is given, so the builder may clock the SRAMs ahead of their registers, which helps the read path and hold at the SRAM inputs.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
set_propagated_clock [all_clocks]
report_cts -out_file $::env(REPORTS_DIR)/cts.rpt

# Count the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_design
# Keep the port buffers, which setup repair would otherwise take out again.
repair_timing -setup -skip_buffer_removal -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Report timing behind the tree
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_worst_slack -max -digits 3 > $reports/cts_summary.rpt
report_worst_slack -min -digits 3 >> $reports/cts_summary.rpt
report_tns -digits 3 >> $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt
puts [exec cat $reports/cts_summary.rpt]

# Measure latency and skew
set ::env(CLOCK_REPORT) $reports/clock_cts.rpt
source $::env(FLOW_DIR)/clock_report.tcl

write_db $::env(OUTPUT_DB)
