# Design load

# Read the stage's input
set from_db [expr {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""}]
if {$from_db} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Read the libraries, by corner where the stage names corners
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
if {!$from_db} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# Read constraints and wire values
# Behind the tree the port budgets count from the registers' mean clock arrival, which the SDC reads from this flag.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
# A level may repair its ports to a tighter hold budget than sign-off judges, which the SDC reads from this flag.
if {[info exists ::env(PORT_HOLD_MARGIN)] && $::env(PORT_HOLD_MARGIN) ne ""} {
  set ::port_hold_margin $::env(PORT_HOLD_MARGIN)
}
# A top may give the raw reset's part up to the instances' pins less than the whole bound, which the SDC reads from this flag.
if {[info exists ::env(INSTANCE_RESET_MARGIN)] && $::env(INSTANCE_RESET_MARGIN) ne ""} {
  set ::instance_reset_margin $::env(INSTANCE_RESET_MARGIN)
}
# A top may repair its core scan inputs to a tighter hold budget than sign-off judges, which the SDC reads from this flag.
if {[info exists ::env(SCAN_INPUT_HOLD_MARGIN)] && $::env(SCAN_INPUT_HOLD_MARGIN) ne ""} {
  set ::scan_input_hold_margin $::env(SCAN_INPUT_HOLD_MARGIN)
}
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$from_db} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set block [ord::get_db_block]

# Repairs give setup slack past their target back to area, where the level asks for it
if {[info exists ::env(REPAIR_FOR_AREA)] && $::env(REPAIR_FOR_AREA) eq "1"} {
  source $::env(AREA_HOOKS)
  repair_for_area
}

# Repairs price the period higher against cell area, where the level gives a weight
if {[info exists ::env(REPAIR_PERIOD_WEIGHT)] && $::env(REPAIR_PERIOD_WEIGHT) ne ""} {
  source $::env(AREA_HOOKS)
  repair_for_timing $::env(REPAIR_PERIOD_WEIGHT)
}
