# Spare tie routes into the placed level

source $::env(FLOW_DIR)/load.tcl
source $::env(ECO_HOOKS)
source $::env(FLOW_DIR)/scratch_routes.tcl
set reports $::env(REPORTS_DIR)

# Read the tie nets' routes
foreach {name statements} [read_net_routes $::env(SPARE_ROUTES)] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "spares: the routes name $name, which is no unrouted net of the placed level"
  }
  encode_routes $net $statements
}
set tie_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    incr tie_nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
}
if {$tie_nets == 0 || [llength $unrouted] > 0} {
  error "spares: $tie_nets tie nets, [llength $unrouted] without wires"
}
puts "spares: routes of $tie_nets tie nets read"

# Check the merged layout
check_placement -verbose
check_antennas -report_file $reports/spare_antennas.rpt
puts "spares: wiring faults: [eco_wiring_faults]"
# The route check reads the router's violations of the final layout from the route stage's report name.
drt::check_drc -output_file $reports/route_drc.rpt

write_db $::env(OUTPUT_DB)
