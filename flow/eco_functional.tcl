# Functional ECO on the routed top

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/slack.tcl
source $::env(ECO_CONE)
source $::env(ECO_HOOKS)
set reports $::env(REPORTS_DIR)
set db [ord::get_db]
set changes [open $reports/eco_changes.rpt w]

# Time the released layout
extract_for_timing $reports/eco_start.spef
write_slack_table $reports/eco_start_slack.rpt

# Lock every released cell but the fillers
# Only the new cells are then placed, and the router may take fillers out where a new cell needs room.
set released_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set released_cells [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [dict size $released_cells] released cells locked, [llength [$block getNets]] nets"

# Open the router's session before the edits
eco_open_session

# Find the layout's nets at the cone inputs
foreach leaf $eco_leaves {
  lassign $leaf net kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco: no port $name in the layout"
    }
    set found [$bterm getNet]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no cell $name in the layout"
    }
    set found [[$inst findITerm $pin] getNet]
  }
  if {$found eq "NULL"} {
    error "eco: $name $pin drives no net in the layout"
  }
  set layout_net($net) $found
}

# Take the endpoints off their old cones
set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin target
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the layout"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend old_nets $net
  }
  $iterm disconnect
}

# Sweep the cells that no longer drive anything
# A net is dead when no input pin but an antenna diode's and no port reads it. Its driver goes if it is a
# combinational cell, and the driver's own inputs are looked at next. Registers, macros and blocks never go.
proc is_swept_master {master} {
  if {[$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(s?df|dl|s?lgcp|tie)} [$master getName]]}]
}
set swept {}
set dead_nets 0
while {[llength $old_nets] > 0} {
  set old_nets [lassign $old_nets net]
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set readers 0
  set driver ""
  set diodes {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr readers
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$readers > 0} {
    continue
  }
  foreach diode $diodes {
    lappend swept [list [$diode getName] [[$diode getMaster] getName]]
    odb::dbInst_destroy $diode
  }
  if {$driver ne "" && [is_swept_master [$driver getMaster]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
      }
    }
    lappend swept [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
puts "eco: swept [llength $swept] cells and $dead_nets nets, against $eco_old_dead cells of the old cone in synthesis"
foreach cell $swept {
  puts $changes "removed [join $cell { }]"
}

# Create the new cells and nets
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  odb::dbInst_create $block $master $name
  puts $changes "added $name $master_name"
}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
proc eco_net {target} {
  if {[string match leaf:* $target]} {
    return $::layout_net([string range $target 5 end])
  }
  return [$::block findNet $target]
}
foreach connection [concat $eco_pins $eco_endpoints] {
  lassign $connection name pin target
  [[$block findInst $name] findITerm $pin] connect [eco_net $target]
}
global_connect

# Start each new cell at the mean of the cells that it joins
# An input counts its driver and the output counts its loads, so that far readers of a shared net, such as
# the status copy of a count, do not pull the cell away. A few passes let cells joined only to new cells follow.
set new_cells {}
foreach cell $eco_cells {
  lappend new_cells [$block findInst [lindex $cell 0]]
}
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach neighbour [neighbours $inst] {
      if {[$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$neighbour getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] joins no placed cell"
  }
}

# Place the new cells and route the changed nets
set result [eco_place_and_route]
puts "eco: after placement and routing of the edit: $result"
extract_for_timing $reports/eco_edit.spef
write_slack_table $reports/eco_edit_slack.rpt

# Repair slew, capacitance, setup and hold on the edit alone
# The released cells and nets are dont_touch, so repairs size and buffer only the new cells and the nets that
# they join, the cone inputs included: the sweep took the buffers of those wires with the old cone.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $new_cells {
  unset_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      unset_dont_touch [get_nets [$net getName]]
    }
  }
}
eco_repair $::env(ECO_SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(RCX_RULES)
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Fill the rows again and check the layout
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $reports/eco_antennas.rpt
puts "eco: wiring faults: [eco_wiring_faults]"
# The route check reads the router's violations of the final layout from the route stage's report name.
drt::check_drc -output_file $reports/route_drc.rpt

# Restore the released cells' placement status
dict for {name status} $released_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}

# Record what the edit changed
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $released_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added
  }
}
puts "eco: [llength $swept] cells removed, $added cells added (fillers not counted)"
close $changes

extract_for_timing $reports/eco_end.spef
write_slack_table $reports/eco_end_slack.rpt
write_db $::env(OUTPUT_DB)
