# Netlist from a layout

read_db $::env(INPUT_DB)
write_verilog $::env(NETLIST_OUT)

# Estimate the wires from the global routes, or else from the placement
# The cell libraries are read first, because the layer values are scaled to their units.
if {[info exists ::env(SPEF_OUT)]} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[catch {estimate_parasitics -global_routing -spef_file $::env(SPEF_OUT)}]} {
    estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
    puts "netlist: wires estimated from the placement"
  } else {
    puts "netlist: wires estimated from the global routes"
  }
}
