# Spare cells on the routed level

source $::env(FLOW_DIR)/load.tcl
source $::env(SPARE_PLAN)
source $::env(FLOW_DIR)/scratch_routes.tcl
set reports $::env(REPORTS_DIR)
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Module contents, each cell with the tie cell that holds its inputs low
set module_cells {
  {flop0 sg13g2_sdfrbpq_1 0} {flop1 sg13g2_sdfrbpq_1 1}
  {mux2 sg13g2_mux2_1 2} {xor2 sg13g2_xor2_1 2} {xnor2 sg13g2_xnor2_1 2}
  {a22oi sg13g2_a22oi_1 3} {o21ai sg13g2_o21ai_1 3}
  {a21oi sg13g2_a21oi_1 4} {nand2_0 sg13g2_nand2_1 4} {nand2_1 sg13g2_nand2_1 4}
  {nor2_0 sg13g2_nor2_1 5} {nor2_1 sg13g2_nor2_1 5} {inv0 sg13g2_inv_1 5} {inv1 sg13g2_inv_1 5} {buf0 sg13g2_buf_1 5}
}
set tie_master sg13g2_tielo
set tie_count 6

# Lock every released cell and take the fillers out
set released [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set released [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
remove_fillers
puts "spares: [dict size $released] released cells locked, fillers removed"

# Index the rows
# Occupied spans are kept per row in database units: cells, keep-out areas and the released Metal1 wiring.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set site_width [[[lindex $rows 0 0] getSite] getWidth]
set row_height [[[lindex $rows 0 0] getSite] getHeight]
set row_base [lindex $rows 0 2]
foreach entry $rows {
  set row_base [expr {min($row_base, [lindex $entry 2])}]
}
foreach entry $rows {
  lappend rows_at([expr {([lindex $entry 2] - $row_base) / $row_height}]) [lindex $entry 0]
}
proc rows_over {y0 y1} {
  set found {}
  set first [expr {max(0, ($y0 - $::row_base) / $::row_height)}]
  set last [expr {($y1 - 1 - $::row_base) / $::row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    if {[info exists ::rows_at($index)]} {
      foreach row $::rows_at($index) {
        set box [$row getBBox]
        if {[$box yMin] < $y1 && [$box yMax] > $y0} {
          lappend found $row
        }
      }
    }
  }
  return $found
}
proc occupy {x0 y0 x1 y1} {
  foreach row [rows_over $y0 $y1] {
    lappend ::occupied($row) [list $x0 $x1]
  }
}
foreach entry $rows {
  set occupied([lindex $entry 0]) {}
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach area $spare_keepout {
  lassign $area x0 y0 x1 y1
  occupy [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Keep the new cells clear of released Metal1 wiring, so that no released wire has to move
set clearance [expr {round(0.3 * $dbu)}]
# Metal2 is grown by half a via's landing and the Metal2 spacing, so that a via may stand wherever a pin stays clear.
# A level may grow it further (SPARE_VIA_ROOM, um), so that a pin's free track also stands clear of the wires
# beside it.
set via_room_um 0.35
if {[info exists ::env(SPARE_VIA_ROOM)] && $::env(SPARE_VIA_ROOM) ne ""} {
  set via_room_um $::env(SPARE_VIA_ROOM)
}
set via_room [expr {round($via_room_um * $dbu)}]
set metal1 [[$db getTech] findLayer Metal1]
set metal2 [[$db getTech] findLayer Metal2]
foreach entry $rows {
  set above([lindex $entry 0]) {}
}
set shape [odb::dbShape]
set wire_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layer [$via getBottomLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {$layer eq $metal1} {
      occupy [expr {[$shape xMin] - $clearance}] [$shape yMin] [expr {[$shape xMax] + $clearance}] [$shape yMax]
      incr wire_shapes
    } elseif {$layer eq $metal2} {
      foreach row [rows_over [$shape yMin] [$shape yMax]] {
        lappend above($row) [list [expr {[$shape xMin] - $via_room}] [expr {[$shape xMax] + $via_room}]]
      }
    }
  }
}
foreach entry $rows {
  set row [lindex $entry 0]
  set starts {}
  set ends {}
  foreach wire [lsort -integer -index 0 $above($row)] {
    lassign $wire x0 x1
    if {[llength $ends] > 0 && $x0 <= [lindex $ends end]} {
      lset ends end [expr {max([lindex $ends end], $x1)}]
    } else {
      lappend starts $x0
      lappend ends $x1
    }
  }
  set above_starts($row) $starts
  set above_ends($row) $ends
}
puts "spares: $wire_shapes released Metal1 shapes kept clear"

# Spans of the pins that the tie nets reach, along the row and for both row orientations
# Only Metal1 rectangles tall and wide enough to hold a via count, where a pin has any.
proc pin_spans {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || ([$mterm getIoType] ne "INPUT" && [$master getName] ne $::tie_master)} {
      continue
    }
    set spans {}
    set small {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $::metal1} {
          continue
        }
        if {[$box getDY] >= 0.3 * $::dbu && [$box getDX] >= 0.17 * $::dbu} {
          lappend spans [list [$box xMin] [$box xMax]]
        } else {
          lappend small [list [$box xMin] [$box xMax]]
        }
      }
    }
    lappend pins [expr {[llength $spans] > 0 ? $spans : $small}]
  }
  return $pins
}

# Count the pins that have no way up past the released Metal2 wiring
# The router enters a pin from a Metal2 track, so a pin is blocked when every track over it is taken.
lassign [[$block findTrackGrid $metal2] getGridPatternX 0] track_origin track_count track_pitch
proc blocked_pins {row x spans} {
  set starts $::above_starts($row)
  set ends $::above_ends($row)
  set blocked 0
  foreach pin $spans {
    set free 0
    foreach span $pin {
      lassign $span low high
      set low [expr {$x + $low}]
      set high [expr {$x + $high}]
      set track [expr {$::track_origin + (($low - $::track_origin + $::track_pitch - 1) / $::track_pitch) * $::track_pitch}]
      for {} {$track <= $high} {incr track $::track_pitch} {
        set index [lsearch -sorted -integer -bisect $starts $track]
        if {$index < 0 || [lindex $ends $index] <= $track} {
          set free 1
          break
        }
      }
    }
    if {!$free} {
      incr blocked
    }
  }
  return $blocked
}

# Find the free place nearest a point
# Rows within 80 um and spans within 120 um of the point are searched, and the place must lie on the row's sites
# and leave every pin a way up.
proc nearest_place {master tx ty} {
  set width [$master getWidth]
  set pins [pin_spans $master]
  set reach_y [expr {80 * $::dbu}]
  set reach_x [expr {120 * $::dbu}]
  set best {}
  set best_cost {}
  foreach entry $::rows {
    lassign $entry row rx0 ry0 rx1 ry1
    set cy [expr {($ry0 + $ry1) / 2}]
    if {abs($cy - $ty) > $reach_y || $rx1 < $tx - $reach_x || $rx0 > $tx + $reach_x} {
      continue
    }
    set spans {}
    foreach span $::occupied($row) {
      lassign $span x0 x1
      if {$x1 > $tx - $reach_x - $width && $x0 < $tx + $reach_x + $width} {
        lappend spans $span
      }
    }
    set cursor [expr {max($rx0, $tx - $reach_x - $width)}]
    lappend spans [list [expr {min($rx1, $tx + $reach_x + $width)}] $rx1]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      set low [expr {$rx0 + (($cursor - $rx0 + $::site_width - 1) / $::site_width) * $::site_width}]
      set high [expr {$rx0 + (($x0 - $width - $rx0) / $::site_width) * $::site_width}]
      if {$high >= $low} {
        set x [expr {$tx - $width / 2}]
        set x [expr {$rx0 + (($x - $rx0) / $::site_width) * $::site_width}]
        set x [expr {min(max($x, $low), $high)}]
        for {set step 0} {$step < 80} {incr step} {
          set offset [expr {(($step + 1) / 2) * $::site_width * ($step % 2 ? 1 : -1)}]
          set trial [expr {$x + $offset}]
          if {$trial < $low || $trial > $high} {
            continue
          }
          set cost [expr {abs($trial + $width / 2 - $tx) + abs($cy - $ty)}]
          if {$best_cost ne "" && $cost >= $best_cost} {
            continue
          }
          if {[blocked_pins $row $trial $pins] == 0} {
            set best_cost $cost
            set best [list $row $trial $ry0]
          }
        }
      }
      set cursor [expr {max($cursor, $x1)}]
    }
  }
  return $best
}

# Place a cell at the free place nearest a point
proc place_spare {name master_name tx ty} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set place [nearest_place $master $tx $ty]
  if {$place eq ""} {
    error "spares: no free place for $name near [expr {$tx / $::dbu}] [expr {$ty / $::dbu}]"
  }
  lassign $place row x y
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  return $inst
}

# Place the modules
# Each tie cell goes beside the cells that it holds, so that the tie nets stay short.
set spare_map [open $reports/spare_cells.rpt w]
set tie_nets {}
set windows {}
foreach module $spare_modules {
  lassign $module module_name mx my
  set tx [expr {round($mx * $dbu)}]
  set ty [expr {round($my * $dbu)}]
  set members {}
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set loads {}
    foreach cell $module_cells {
      lassign $cell suffix master_name group
      if {$group == $tie} {
        lappend loads [place_spare spare_${module_name}_$suffix $master_name $tx $ty]
      }
    }
    set sum_x 0
    set sum_y 0
    foreach inst $loads {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set tie_inst [place_spare spare_${module_name}_tie$tie $tie_master \
      [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]

    # Tie every input of the loads low
    set net [odb::dbNet_create $block spare_${module_name}_low$tie]
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach inst $loads {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
    }
    lappend tie_nets [$net getName]
    set members [concat $members $loads [list $tie_inst]]
  }

  # Record the module
  set x0 {}
  foreach inst $members {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set loc [$inst getLocation]
    set tie_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set tie_net [[$iterm getNet] getName]
      }
    }
    puts $spare_map [format "%s %s %s %.2f %.2f %s %s" $module_name [$inst getName] [[$inst getMaster] getName] \
      [expr {[lindex $loc 0] / double($dbu)}] [expr {[lindex $loc 1] / double($dbu)}] [$inst getOrient] $tie_net]
  }
  lappend windows [list $x0 $y0 $x1 $y1]
  puts [format "spares: module %s at %.1f %.1f, %d cells within %.1f x %.1f um" $module_name \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] [llength $members] \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}
close $spare_map
global_connect

# Fill the rows again and check the placement
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
dict for {name status} $released {
  [$block findInst $name] setPlacementStatus $status
}
write_db $::env(OUTPUT_DB)
puts "spares: [llength $spare_modules] modules, [llength $tie_nets] tie nets, placed database written"

# Route the tie nets in a scratch copy
# Every released wire near a module becomes an obstruction and its net is removed, and the tie nets' routes
# are then read into the placed database by the merge step. Held as special wiring instead, the released
# wires shut many spare pins in (DRT-0073).
set tie_lookup [dict create]
foreach name $tie_nets {
  dict set tie_lookup $name 1
}
lassign [obstruct_other_nets $tie_lookup $windows [expr {20 * $dbu}]] removed obstructions
puts "spares: scratch copy keeps [llength $tie_nets] tie nets, $removed nets removed, $obstructions obstructions"

# Route the tie nets and write their routes alone
route_scratch_nets $tie_nets $::env(SPARE_ROUTING_LAYERS) $reports/spare_route_drc.rpt
write_net_routes $reports/spare_scratch.def $::env(SPARE_ROUTES)
puts "spares: routes of [llength $tie_nets] tie nets written"
