# Floorplan and scan check

read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "pass: $message"
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc box_um {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc clean_name {object} {
  string map {\\ ""} [$object getName]
}

# Spoil the layout on request
# The self-test turns one SRAM, pushes one cell into a halo and breaks one chain, and expects the check to fail.
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL)} {
  set spoiled_macro ""
  set spoiled_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$spoiled_macro eq "" && [string match RM_IHPSG13_* [$master getName]]} {
      set spoiled_macro $inst
    } elseif {$spoiled_cell eq "" && [$master getType] eq "CORE" && ![$master isFiller]} {
      set spoiled_cell $inst
    }
  }
  set box [$spoiled_macro getBBox]
  $spoiled_macro setPlacementStatus PLACED
  $spoiled_macro setOrient [expr {[$spoiled_macro getOrient] eq "R0" ? "MX" : "R0"}]
  $spoiled_macro setLocation [$box xMin] [$box yMin]
  $spoiled_macro setPlacementStatus FIRM
  $spoiled_cell setLocation [expr {[$box xMax] + 200}] [$box yMin]
  set in_net [[$block findBTerm "$::env(SCAN_IN_PORT)\[$::env(SCAN_CHAIN_OFFSET)\]"] getNet]
  foreach iterm [$in_net getITerms] {
    $iterm disconnect
  }
  puts "check: spoiled [clean_name $spoiled_macro], [clean_name $spoiled_cell] and chain $::env(SCAN_CHAIN_OFFSET)"
}

# Read the level's sign-off limits
set limits_file $::env(LIMITS_FILE)
if {![file readable $limits_file]} {
  fail "limits file $limits_file cannot be read"
  exit 1
}
set limits [read [open $limits_file]]
if {![regexp {top_layer\s*=\s*"([^"]+)"} $limits -> limit_top_layer]} {
  fail "no top_layer in $limits_file"
  set limit_top_layer ""
}
if {![regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply_layer]} {
  fail "no top_supply_layer in $limits_file"
  set limit_supply_layer ""
}
puts "check: $::env(DESIGN_NAME) against $limits_file"

# Sort the instances
set macros {}
set blocks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend macros $inst
    } else {
      lappend blocks $inst
    }
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
puts "check: [llength $cells] cells, [llength $macros] SRAMs, [llength $blocks] blocks"

# Utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set hard_area 0.0
foreach inst [concat $macros $blocks] {
  set master [$inst getMaster]
  set hard_area [expr {$hard_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {($cell_area + $hard_area) / $core_area}]
set message [format "utilization %.3f ((%.0f + %.0f) / %.0f um2), allowed %.2f to %.2f" \
  $utilization $cell_area $hard_area $core_area $::env(UTILIZATION_MIN) $::env(UTILIZATION_MAX)]
# A bar that the level misses may stand open on the pending list (CHECK_PENDING, signoff/pending by default) under
# floorplan:LEVEL:utilization; a row for a bar that is met fails, since it must then be removed.
set pending_key "floorplan:$::env(CHECK_LEVEL):utilization"
set listed 0
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file readable $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)} $line -> key] && [string match $key $pending_key]} {
      set listed 1
    }
  }
  close $handle
}
if {$utilization < $::env(UTILIZATION_MIN) || $utilization > $::env(UTILIZATION_MAX)} {
  if {$listed} {
    puts "open: $message, pending ($pending_key)"
  } else {
    fail "$message, not on the pending list ($pending_key)"
  }
} elseif {$listed} {
  fail "$message, but the pending list still names $pending_key"
} else {
  pass $message
}

# Macros inside the core and apart from each other
foreach inst [concat $macros $blocks] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[clean_name $inst] leaves the core: [box_um $box]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[clean_name $inst] is not fixed ([$inst getPlacementStatus])"
  }
}

# Halos around the SRAMs
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        fail "[clean_name $inst] lies within $::env(MACRO_HALO) um of [clean_name $macro]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within the $::env(MACRO_HALO) um halo of an SRAM"
} elseif {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside SRAM halos"
}

# Which edge of a macro holds its signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sums {bottom 0 top 0 left 0 right 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list bottom [expr {$cy - [$box yMin]}] top [expr {[$box yMax] - $cy}] \
      left [expr {$cx - [$box xMin]}] right [expr {[$box xMax] - $cx}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict incr sums $nearest
  }
  lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0
}

# SRAM orientation
# Each SRAM's pins face the edge that its settings name, or face a partner's pins across a channel.
foreach macro $macros {
  set edge [pin_edge $macro]
  set master [[$macro getMaster] getName]
  set rule ""
  foreach {pattern facing} $::env(MACRO_FACING) {
    if {[string match $pattern $master]} {
      set rule $facing
      break
    }
  }
  set name [clean_name $macro]
  if {$rule eq ""} {
    fail "$name ($master) has no facing rule"
  } elseif {$rule eq "pair"} {
    set box [$macro getBBox]
    set partner ""
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set other_box [$other getBBox]
      set other_edge [pin_edge $other]
      set overlap [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
      if {$overlap <= 0} {
        continue
      }
      if {$edge eq "top" && $other_edge eq "bottom" && [$other_box yMin] >= [$box yMax]} {
        set gap [microns [expr {[$other_box yMin] - [$box yMax]}]]
      } elseif {$edge eq "bottom" && $other_edge eq "top" && [$other_box yMax] <= [$box yMin]} {
        set gap [microns [expr {[$box yMin] - [$other_box yMax]}]]
      } else {
        continue
      }
      if {$gap <= $::env(PAIR_CHANNEL_MAX)} {
        set partner "[clean_name $other] across $gap um"
      }
    }
    if {$partner eq ""} {
      fail "$name ([$macro getOrient], pins $edge) faces no partner within $::env(PAIR_CHANNEL_MAX) um"
    } else {
      pass "$name ([$macro getOrient]) faces $partner"
    }
  } elseif {$rule ne $edge} {
    fail "$name ([$macro getOrient]) has its pins on the $edge edge, not $rule"
  } else {
    pass "$name ([$macro getOrient]) has its pins on the $edge edge"
  }
}

# Channels between blocks
if {[llength $blocks] > 1} {
  set sorted {}
  foreach inst $blocks {
    lappend sorted [list [[$inst getBBox] xMin] $inst]
  }
  set sorted [lsort -integer -index 0 $sorted]
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set west [lindex $sorted [expr {$i - 1}] 1]
    set east [lindex $sorted $i 1]
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set message "channel of $gap um between [clean_name $west] and [clean_name $east]"
    if {$gap < 0 || $gap > $::env(BLOCK_CHANNEL_MAX)} {
      fail "$message, allowed 0 to $::env(BLOCK_CHANNEL_MAX)"
    } else {
      pass $message
    }
  }
}

# Pin sides
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      set distances [list bottom [expr {$cy - [$die yMin]}] top [expr {[$die yMax] - $cy}] \
        left [expr {$cx - [$die xMin]}] right [expr {[$die xMax] - $cx}]]
      set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
      set along [expr {$edge in {bottom top} ? $cx - [$die xMin] : $cy - [$die yMin]}]
      return [list $edge [ord::dbu_to_microns $along] $layer]
    }
  }
  return {}
}

set misplaced 0
set placed 0
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [clean_name $bterm]
  set where [pin_side $bterm]
  if {$where eq ""} {
    fail "port $name has no pin shape"
    incr misplaced
    continue
  }
  lassign $where edge along layer
  if {[[$tech findLayer $layer] getRoutingLevel] > $max_level} {
    fail "port $name is on $layer, above $::env(MAX_ROUTING_LAYER)"
    incr misplaced
  }
  set expected ""
  foreach group $::env(PIN_GROUPS) {
    lassign $group group_edge span patterns
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected [list $group_edge $span]
        break
      }
    }
    if {$expected ne ""} {
      break
    }
  }
  if {$expected eq ""} {
    fail "port $name belongs to no pin group"
    incr misplaced
    continue
  }
  lassign $expected group_edge span
  set inside [expr {$edge eq $group_edge}]
  if {$inside && $span ne "*"} {
    lassign [split $span -] begin end
    set inside [expr {$along >= $begin && $along <= $end}]
  }
  if {!$inside} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "port $name is on $edge at $along um, not on $group_edge:$span"
    }
  } else {
    incr placed
  }
}
if {$misplaced == 0} {
  pass "$placed ports on their edges"
} elseif {$misplaced > 10} {
  fail "[expr {$misplaced - 10}] more ports off their edges"
}

# Routing layers against the limits
if {$::env(MAX_ROUTING_LAYER) ne $limit_top_layer} {
  fail "signals reach $::env(MAX_ROUTING_LAYER), the limit is $limit_top_layer"
} else {
  pass "signals end at $limit_top_layer"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers ne [list $limit_supply_layer]} {
  fail "supply pins on {$supply_layers}, the limit is $limit_supply_layer"
} else {
  pass "supply pins on $limit_supply_layer"
}

# Wide TopMetal2 lines keep their spacing
set wide_layer [$tech findLayer TopMetal2]
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $wide_layer && ![$box isVia]} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set wide [ord::microns_to_dbu 5.0]
set run [ord::microns_to_dbu 50.0]
set close_pairs 0
foreach a $shapes {
  lassign $a ax0 ay0 ax1 ay1
  if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide} {
    continue
  }
  foreach b $shapes {
    if {$a eq $b} {
      continue
    }
    lassign $b bx0 by0 bx1 by1
    set x_run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set y_run [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    if {($x_run > $run && $gap_y > 0 && $gap_y < $wide) || ($y_run > $run && $gap_x > 0 && $gap_x < $wide)} {
      incr close_pairs
    }
  }
}
if {$close_pairs > 0} {
  fail "$close_pairs pairs of TopMetal2 lines wider than 5 um run side by side under 5 um apart"
} else {
  pass "[llength $shapes] TopMetal2 shapes keep the wide-line spacing"
}

# Follow a net back through buffers, inverters and delay cells
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq $::env(CLOCK_GATE_CELL)} {
      return [list gate [$inst getName]]
    } else {
      return [list inst $inst [[$driver getMTerm] getName]]
    }
  }
  return NULL
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [source_of $net]
    if {[lindex $source 0] eq "gate"} {
      set net [[[ord::get_db_block] findInst [lindex $source 1]] findITerm CLK]
      set net [$net getNet]
      continue
    }
    if {[lindex $source 0] eq "port"} {
      return [lindex $source 1]
    }
    return ?
  }
  return ?
}

# Register pins of the SRAMs
# Launch flops drive the macro inputs and A_DOUT goes straight to its capture flop.
# Only the buffers, inverters and delay cells of repair may stand between.
set register_faults 0
set register_pins 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if {[$mterm getSigType] ne "SIGNAL" || ![regexp $::env(MACRO_REGISTER_PINS) $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set source [source_of $net]
      if {[lindex $source 0] eq "inst"} {
        set driver_master [[[lindex $source 1] getMaster] getName]
        if {[string match sg13g2_tie* $driver_master]} {
          continue
        }
        if {[string match sg13g2_*df* $driver_master] && [lindex $source 2] eq "Q"} {
          incr register_pins
          continue
        }
        set source "[clean_name [lindex $source 1]] ($driver_master)"
      }
      incr register_faults
      if {$register_faults <= 10} {
        fail "[clean_name $macro]/$pin is driven by $source, not a launch flop"
      }
    } else {
      set loads {}
      set pending [list $net]
      while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        if {$current eq "NULL"} {
          continue
        }
        foreach load [$current getITerms] {
          if {[$load isOutputSignal] || $load eq $iterm} {
            continue
          }
          set load_inst [$load getInst]
          set load_master [[$load_inst getMaster] getName]
          if {[regexp {^sg13g2_(buf|dlygate)} $load_master]} {
            lappend pending [[$load_inst findITerm X] getNet]
          } elseif {[regexp {^sg13g2_inv_} $load_master]} {
            lappend pending [[$load_inst findITerm Y] getNet]
          } else {
            lappend loads [list $load_inst $load_master [[$load getMTerm] getName]]
          }
        }
      }
      foreach load $loads {
        lassign $load load_inst load_master load_pin
        if {[string match sg13g2_*df* $load_master] && $load_pin eq "D"} {
          incr register_pins
        } else {
          incr register_faults
          if {$register_faults <= 10} {
            fail "[clean_name $macro]/$pin reaches [clean_name $load_inst]/$load_pin ($load_master), not a capture flop"
          }
        }
      }
    }
  }

  # Macro clocks are never gated
  foreach pin {A_CLK A_BIST_CLK} {
    set root [source_of [[$macro findITerm $pin] getNet]]
    if {[lindex $root 0] ne "port"} {
      fail "[clean_name $macro]/$pin is not clocked straight from a port ($root)"
    }
  }
}
if {$register_faults == 0} {
  pass "$register_pins SRAM pins meet their launch or capture flop directly"
} elseif {$register_faults > 10} {
  fail "[expr {$register_faults - 10}] more SRAM pins with logic before their register"
}

# Scan chains
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate4sd[0-9]|inv)_} [$master getName] -> kind]} {
      set output [expr {$kind eq "inv" ? "Y" : "X"}]
      set found [concat $found [scan_next [[[$iterm getInst] findITerm $output] getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop [$iterm getInst]]
    } elseif {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && [string match "$::env(SCAN_IN_PORT)*" [[$iterm getMTerm] getName]]} {
      lappend found [list block [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "$::env(SCAN_OUT_PORT)*" [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

proc first_stage {inst} {
  set source [source_of [[$inst findITerm D] getNet]]
  switch [lindex $source 0] {
    port {
      return 1
    }
    inst {
      set driver [lindex $source 1]
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_tie* $master]} {
        return 1
      }
      if {[string match sg13g2_sdf* $master] && [clock_root $driver] ne [clock_root $inst]} {
        return 1
      }
    }
  }
  return 0
}

set chain_count 0
set chained 0
set offset $::env(SCAN_CHAIN_OFFSET)
set width [expr {$offset + $::env(SCAN_CHAINS)}]
for {set index 0} {$index < $width} {incr index} {
  set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fail "scan chain $index has no input port"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set clocks {}
  set last ""
  set ended ""
  set through_block ""
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      set ended "forks or stops after $length flops ([llength $next] next: [string map {\\ ""} $next])"
      break
    }
    lassign [lindex $next 0] kind object pin
    if {$kind eq "port"} {
      set ended [string map {\\ ""} $object]
      break
    }
    if {$kind eq "block"} {
      set through_block "[clean_name $object]/$pin"
      set out_pin [string map [list $::env(SCAN_IN_PORT) $::env(SCAN_OUT_PORT)] $pin]
      set net [[$object findITerm $out_pin] getNet]
      if {$net eq "NULL"} {
        set ended "stops at [clean_name $object]/$out_pin"
        break
      }
      continue
    }
    incr length
    lappend clocks [clock_root $object]
    set last $object
    set net [[$object findITerm Q] getNet]
    if {$length > 100000 || $net eq "NULL"} {
      set ended "breaks after [clean_name $object]"
      break
    }
  }
  set expected "$::env(SCAN_OUT_PORT)\[$index\]"
  set clocks [lsort -unique $clocks]
  if {$ended ne $expected} {
    fail "scan chain $index from $::env(SCAN_IN_PORT)\[$index\] ends at $ended, not $expected"
    continue
  }
  if {$index < $offset} {
    if {$through_block eq "" || $length > 0} {
      fail "scan chain $index should pass only through a block ($length top flops, block '$through_block')"
    } else {
      incr chain_count
    }
    continue
  }
  if {$through_block ne ""} {
    fail "scan chain $index crosses into $through_block"
  }
  if {$length > $::env(SCAN_MAX_LENGTH) || $length == 0} {
    fail "scan chain $index has $length flops, allowed 1 to $::env(SCAN_MAX_LENGTH)"
  }
  if {[llength $clocks] != 1 || $clocks eq "?"} {
    fail "scan chain $index mixes clocks {$clocks}"
  }
  if {$last ne "" && [first_stage $last]} {
    fail "scan chain $index ends on [clean_name $last], a first stage behind a port, a constant or another clock"
  }
  incr chained $length
  incr chain_count
  puts "check: chain $index $clocks $length flops"
}

if {[$block findBTerm "$::env(SCAN_IN_PORT)\[$width\]"] ne "NULL"} {
  fail "the level has more than $width scan inputs"
}

# Collect the nets of the scan enable tree, through its buffers
set enable_tree {}
set pending [list [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  lappend enable_tree [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

set scan_flops 0
set plain_flops 0
set spare_flops 0
set taken_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] && [string match sg13g2_*df* $master]} {
    # Spare flops hold no state of the design and stay outside the chains, with scan enable tied low.
    # A spare flop that a metal-only change took has its scan enable on the scan enable tree, and must be
    # on a chain like any other register.
    set enable [$inst findITerm SCE]
    set tie ""
    set tree 0
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
      foreach iterm [[$enable getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [[$iterm getInst] getMaster]
        }
      }
      set tree [expr {[lsearch -exact $enable_tree [[$enable getNet] getName]] >= 0}]
    }
    if {$tree} {
      lappend taken_flops [clean_name $inst]
    } elseif {$tie eq "" || [$tie getName] ne "sg13g2_tielo"} {
      fail "spare flop [clean_name $inst] has no scan enable tied low"
      incr spare_flops
      continue
    } else {
      incr spare_flops
      continue
    }
  }
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops flops are not scan flops"
}
if {$chained != $scan_flops} {
  fail "$chained flops on chains, $scan_flops scan flops in the level"
} else {
  pass "$chain_count chains hold all $scan_flops scan flops"
}
if {$spare_flops > 0} {
  pass "$spare_flops spare flops outside the chains, scan enable tied low"
}
if {[llength $taken_flops] > 0} {
  pass "[llength $taken_flops] spare flops taken into the chains: [join $taken_flops {, }]"
}

# Scan enable tree
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set enable_fanout [llength [$enable_net getITerms]]
if {$enable_fanout > $::env(SCAN_ENABLE_FANOUT_MAX)} {
  fail "$::env(SCAN_ENABLE_PORT) drives $enable_fanout pins unbuffered"
} else {
  pass "$::env(SCAN_ENABLE_PORT) drives $enable_fanout pins, then a buffer tree"
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
exit 0
