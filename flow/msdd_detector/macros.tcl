# Detector macro placement

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

set buffers [macros_of $::env(SRAM_WIDE)]
set survivors [macros_of $::env(SRAM_NARROW)]
if {[llength $buffers] != 2 || [llength $survivors] != 1} {
  error "expected two $::env(SRAM_WIDE) and one $::env(SRAM_NARROW), found [llength $buffers] and [llength $survivors]"
}

set db [ord::get_db]
set wide_height [ord::dbu_to_microns [[$db findMaster $::env(SRAM_WIDE)] getHeight]]

# Stack the ping-pong pair at the west, pins facing the shared channel
# MX turns the pin edge to the north, so the lower buffer faces up and the upper one faces down.
set rows [expr {int(ceil(($wide_height + $::env(BUFFER_CHANNEL)) / $::env(ROW_HEIGHT)))}]
set upper_bottom [expr {$core_bottom + $rows * $::env(ROW_HEIGHT)}]
place_macro -macro_name [lindex $buffers 0] -location [list $core_left $core_bottom] -orientation MX -exact
place_macro -macro_name [lindex $buffers 1] -location [list $core_left $upper_bottom] -orientation R0 -exact

# Stack the survivor memory on the pair, pins facing north
# It stands back to back with the upper buffer, so its pins face the engines and the gap needs no routing channel.
set rows [expr {int(ceil(($wide_height + $::env(SURVIVOR_GAP)) / $::env(ROW_HEIGHT)))}]
set survivor_bottom [expr {$upper_bottom + $rows * $::env(ROW_HEIGHT)}]
place_macro -macro_name [lindex $survivors 0] -location [list $core_left $survivor_bottom] -orientation MX -exact

# Fix them
foreach name [concat $buffers $survivors] {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro: %s %s at %.2f %.2f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
