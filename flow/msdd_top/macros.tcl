# Top macro placement

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value step} {
  expr {int(ceil($value / $step - 1e-6)) * $step}
}

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set queue [macros_of $::env(SRAM_WIDE)]
set detectors [macros_of $::env(BLOCK_MASTER)]
if {[llength $queue] != 8 || [llength $detectors] != 4} {
  error "expected 8 $::env(SRAM_WIDE) and 4 $::env(BLOCK_MASTER), found [llength $queue] and [llength $detectors]"
}
set sram_height [ord::dbu_to_microns [[$db findMaster $::env(SRAM_WIDE)] getHeight]]
set block_master [$db findMaster $::env(BLOCK_MASTER)]
set block_width [ord::dbu_to_microns [$block_master getWidth]]
set block_height [ord::dbu_to_microns [$block_master getHeight]]

# Stack the queue as four facing pairs in the west column
# Within a pair the lower SRAM is flipped so both pin edges face the shared channel, and pairs meet back to back.
# The stack starts above the south strip, which leaves the south-west corner to the ingest and dispatch logic.
# A gap at the west edge gives the vertical wires that pass the stack a second way beside the lane.
set pair_pitch [snap [expr {2 * $sram_height + $::env(BUFFER_CHANNEL) + $::env(PAIR_GAP)}] $::env(ROW_HEIGHT)]
set upper_offset [snap [expr {$sram_height + $::env(BUFFER_CHANNEL)}] $::env(ROW_HEIGHT)]
set queue_bottom [snap [expr {$core_bottom + $::env(SOUTH_STRIP)}] $::env(ROW_HEIGHT)]
set queue_left [snap [expr {$core_left + $::env(QUEUE_WEST_GAP)}] $::env(SITE_WIDTH)]
for {set pair 0} {$pair < 4} {incr pair} {
  set lower_bottom [expr {$queue_bottom + $pair * $pair_pitch}]
  place_macro -macro_name [lindex $queue [expr {2 * $pair}]] \
    -location [list $queue_left $lower_bottom] -orientation MX -exact
  place_macro -macro_name [lindex $queue [expr {2 * $pair + 1}]] \
    -location [list $queue_left [expr {$lower_bottom + $upper_offset}]] -orientation R0 -exact
}

# Put the instances in a row east of the queue, above the south strip
set block_bottom [snap [expr {$core_bottom + $::env(SOUTH_STRIP)}] $::env(ROW_HEIGHT)]
if {$block_bottom + $block_height > $core_top} {
  error "instances of $block_height um do not fit above the south strip"
}
set block_pitch [snap [expr {$block_width + $::env(BLOCK_CHANNEL)}] $::env(SITE_WIDTH)]
for {set index 0} {$index < 4} {incr index} {
  set left [snap [expr {$core_left + $::env(QUEUE_COLUMN) + $index * $block_pitch}] $::env(SITE_WIDTH)]
  place_macro -macro_name [lindex $detectors $index] -location [list $left $block_bottom] -orientation R0 -exact
}

# Fix them
foreach name [concat $queue $detectors] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro: %s %s at %.2f %.2f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
