# Pin sides

# A level that keeps a released layout's pins copies them instead
if {[info exists ::env(PIN_DEF)] && $::env(PIN_DEF) ne ""} {
  source $::env(FLOW_DIR)/pins_copy.tcl
  return
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Constrain each group to its stretch of edge
foreach group $::env(PIN_GROUPS) {
  lassign $group edge span patterns
  set names [ports_matching $patterns]
  if {[llength $names] == 0} {
    puts "pins: no port matches $patterns"
    continue
  }
  puts "pins: [llength $names] on $edge:$span ($patterns)"
  set_io_pin_constraint -pin_names $names -region $edge:$span
}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -corner_avoidance $::env(PIN_CORNER_AVOIDANCE) -min_distance $::env(PIN_MIN_DISTANCE)
