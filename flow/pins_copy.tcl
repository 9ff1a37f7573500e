# Pins copied from a released layout
# Every signal pin takes the layer, shape and place that it has in PIN_DEF, so that the level's abstract keeps the
# released pins whatever its placement.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set handle [open $::env(PIN_DEF)]
set text [read $handle]
close $handle
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} {
  error "pins: no units in $::env(PIN_DEF)"
}
set scale [expr {double([$block getDbUnitsPerMicron]) / $def_units}]
if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> pin_count pin_text]} {
  error "pins: no PINS section in $::env(PIN_DEF)"
}

set copied 0
regsub -all {\n\s+- } $pin_text "\x01" pin_text
foreach entry [split $pin_text "\x01"] {
  if {![regexp {^\s*(\S+) \+ NET \S+.*\+ USE SIGNAL} $entry -> name]} {
    continue
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
          $entry -> layer_name x1 y1 x2 y2 status x y]} {
    error "pins: cannot read the shape of $name in $::env(PIN_DEF)"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: $name of $::env(PIN_DEF) is no port of [$block getName]"
  }
  set layer [$tech findLayer $layer_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer \
    [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
    [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
  $bpin setPlacementStatus PLACED
  incr copied
}

# Every signal port must have found its pin
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins: [llength $missing] ports have no pin in $::env(PIN_DEF): [lrange $missing 0 9]"
}
puts "pins: $copied signal pins copied from $::env(PIN_DEF)"
