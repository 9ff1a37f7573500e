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
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {!$from_db} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# Read constraints and wire values
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$from_db} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set block [ord::get_db_block]
