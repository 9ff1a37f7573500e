# Metal ECO routes into the edited top

source $::env(FLOW_DIR)/load.tcl
source $::env(ECO_HOOKS)
source $::env(FLOW_DIR)/scratch_routes.tcl
set reports $::env(REPORTS_DIR)

# Read the changed nets and their routes
set names [open $reports/metal_eco_nets.rpt]
set changed [split [string trim [read $names]] "\n"]
close $names

# Replace the old wires of each changed net
set merged {}
foreach {name statements} [read_net_routes $::env(METAL_ECO_ROUTES)] {
  if {[lsearch -exact $changed $name] < 0} {
    error "metal eco: the routes name $name, which the change does not touch"
  }
  set net [find_net $name]
  if {$net eq "NULL"} {
    error "metal eco: the routes name $name, which is no net of the edited top"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  encode_routes $net $statements
  lappend merged $name
}
set missing {}
foreach name $changed {
  if {[lsearch -exact $merged $name] < 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "metal eco: no routes for [llength $missing] changed nets: [join $missing {, }]"
}
puts "metal eco: routes of [llength $merged] changed nets merged"

# Check the merged layout
check_placement -verbose
check_antennas -report_file $reports/metal_eco_antennas.rpt
puts "metal eco: wiring faults: [eco_wiring_faults]"
# The route check reads the router's violations of the final layout from the route stage's report name.
drt::check_drc -output_file $reports/route_drc.rpt

write_db $::env(OUTPUT_DB)
