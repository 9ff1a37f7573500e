# Routes of a few nets in a scratch copy

# Find a net by its name as the netlist gives it
# The database keeps the brackets of flattened names escaped.
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc net_name {net} {
  return [string map {\\ {}} [$net getName]]
}

# Encode one net's routing statements, as a DEF NETS entry writes them, into a new wire of the net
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
        error "routes: [$net getName] names no layer [lindex $tokens $index]"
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
        error "routes: [$net getName] names no library via $token"
      }
      $encoder addTechVia $via
    }
  }
  $encoder end
}

# Turn the wires of every other net near the windows into obstructions, and remove those nets
# The router may move wires that are already in the design to make way, so a scratch copy keeps only the nets
# to route. Returns the number of nets removed and of obstructions made.
proc obstruct_other_nets {keep windows margin} {
  set block [ord::get_db_block]
  set shape [odb::dbShape]
  set obstructions 0
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $keep [net_name $net]]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      set iterator [odb::dbWireShapeItr]
      $iterator begin [$net getWire]
      while {[$iterator next $shape]} {
        set near 0
        foreach window $windows {
          lassign $window wx0 wy0 wx1 wy1
          if {[$shape xMin] < $wx1 + $margin && [$shape xMax] > $wx0 - $margin &&
              [$shape yMin] < $wy1 + $margin && [$shape yMax] > $wy0 - $margin} {
            set near 1
            break
          }
        }
        if {!$near} {
          continue
        }
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set via_box [$via getBBox]
          set dx [expr {[$shape xMin] - [$via_box xMin]}]
          set dy [expr {[$shape yMin] - [$via_box yMin]}]
          foreach box [$via getBoxes] {
            odb::dbObstruction_create $block [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
              [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
            incr obstructions
          }
        } else {
          odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          incr obstructions
        }
      }
    }
    odb::dbNet_destroy $net
    incr removed
  }
  list $removed $obstructions
}

# Route the nets of a scratch copy, and fail on a router violation or a net left without wires
proc route_scratch_nets {names layers drc_report} {
  set_routing_layers -signal $layers
  global_route -verbose
  detailed_route -output_drc $drc_report -verbose 1
  set drc [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
  if {$violations > 0} {
    error "routes: the router leaves $violations violations in the scratch copy, see $drc_report"
  }
  set unrouted {}
  foreach name $names {
    if {[[find_net $name] getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted] > 0} {
    error "routes: [llength $unrouted] nets without wires, first [lindex $unrouted 0]"
  }
}

# Write the routed nets of the scratch copy alone, as a DEF with the design's header and its NETS section
proc write_net_routes {scratch_def routes_def} {
  write_def $scratch_def
  set scratch [open $scratch_def]
  set text [read $scratch]
  close $scratch
  set header [string range $text 0 [expr {[string first "\nDIEAREA" $text]}]]
  regexp {\nNETS [0-9]+ ;.*?\nEND NETS\n} $text nets
  set routes [open $routes_def w]
  puts -nonewline $routes "$header[string trimleft $nets]END DESIGN\n"
  close $routes
}

# Read such a DEF as a list of net names, without escapes, and their routing statements
proc read_net_routes {routes_def} {
  set routes [open $routes_def]
  set text [read $routes]
  close $routes
  if {![regexp {\nNETS [0-9]+ ;(.*?)\nEND NETS} $text -> nets_text]} {
    error "routes: $routes_def has no NETS section"
  }
  set found {}
  foreach entry [regexp -all -inline {\n\s*- [^;]*;} $nets_text] {
    regexp {^\s*- (\S+)} $entry -> name
    set name [string map {\\ {}} $name]
    if {![regexp {\+ (ROUTED [^;]*);} $entry -> statements]} {
      error "routes: $routes_def gives no wires for $name"
    }
    lappend found $name $statements
  }
  return $found
}
