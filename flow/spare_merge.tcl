# Spare tie routes into the placed level

source $::env(FLOW_DIR)/load.tcl
source $::env(ECO_HOOKS)
set reports $::env(REPORTS_DIR)

# Encode one net's routing statements from the scratch copy's DEF
proc encode_routes {net statements} {
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set tokens [regexp -all -inline {\S+} $statements]
  set count [llength $tokens]
  set x 0
  set y 0
  for {set index 0} {$index < $count} {incr index} {
    set token [lindex $tokens $index]
    if {$token in {ROUTED NEW}} {
      incr index
      set layer [$tech findLayer [lindex $tokens $index]]
      if {$layer eq "NULL"} {
        error "spares: [$net getName] names no layer [lindex $tokens $index]"
      }
      $encoder newPath $layer ROUTED
    } elseif {$token eq "("} {
      set point {}
      while {[lindex $tokens [incr index]] ne ")"} {
        lappend point [lindex $tokens $index]
      }
      lassign $point px py extension
      set x [expr {$px eq "*" ? $x : $px}]
      set y [expr {$py eq "*" ? $y : $py}]
      if {$extension eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $extension
      }
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x0 y0 x1 y1
      $encoder addRect $x0 $y0 $x1 $y1
      incr index 6
    } else {
      set via [$tech findVia $token]
      if {$via eq "NULL"} {
        error "spares: [$net getName] names no library via $token"
      }
      $encoder addTechVia $via
    }
  }
  $encoder end
}

# Read the tie nets' routes
set routes [open $::env(SPARE_ROUTES)]
set text [read $routes]
close $routes
foreach {match name statements} [regexp -all -inline {\n\s*- (\S+) [^;+]*(?:\+ USE \S+\s*)?\+ (ROUTED [^;]*);} $text] {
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
