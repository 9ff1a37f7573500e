# Routes from DEF statements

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
