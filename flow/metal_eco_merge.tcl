# Metal ECO routes into the edited top

source $::env(FLOW_DIR)/load.tcl
source $::env(ECO_HOOKS)
source $::env(FLOW_DIR)/wire_encode.tcl
set reports $::env(REPORTS_DIR)

# Read the changed nets and their routes
set names [open $reports/metal_eco_nets.rpt]
set changed [split [string trim [read $names]] "\n"]
close $names
set routes [open $::env(METAL_ECO_ROUTES)]
set text [read $routes]
close $routes
regexp {\nNETS [0-9]+ ;(.*?)\nEND NETS} $text -> nets_text

# Replace the old wires of each changed net
# DEF escapes the brackets of flattened names, and a net's entry ends at its semicolon.
set merged {}
foreach entry [regexp -all -inline {\n\s*- [^;]*;} $nets_text] {
  regexp {^\s*- (\S+)} $entry -> name
  set name [string map {\\ {}} $name]
  if {![regexp {\+ (ROUTED [^;]*);} $entry -> statements]} {
    error "metal eco: the routes give no wires for $name"
  }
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
