# Synthesis of one level

set design $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read libraries and LEF
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# Read the RTL, package first
set rtl_options [list -top $design]
foreach module $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Keep registers as written
# Register merging and complement storage hide registers from the sign-off RTL check, so both are off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read constraints, which may source files from the folders of SDC_DIR
set sdc_options {}
foreach dir $::env(SDC_DIR) {
  lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options $::env(SDC_FILE)

# Keep the instantiated clock gates
# A gate whose enable is constant would otherwise be dissolved.
set gates [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Infer clock gates on the enables of the registers that a level names
# Each gate takes the library's gate cell and at least 8 register bits; its test pin is tied low here and joined
# to the scan enable after the floorplan.
if {[info exists ::env(CLOCK_GATING)] && [llength $::env(CLOCK_GATING)] > 0} {
  set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits 8 $::env(CLOCK_GATING)
}

# Synthesize, keeping the inner stages
# The equivalence check reads the stages as hints, so they must come from the run that wrote the netlist.
# A level may ask for another effort (SYNTH_EFFORT); high builds at medium too and keeps the better.
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize -stages $out_dir/stages {*}$effort

# Write the netlist
write_netlist -noattr $out_dir/$design.v

# Write reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 10 -group_path_count 10 > $out_dir/timing.rpt
