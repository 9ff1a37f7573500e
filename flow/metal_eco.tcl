# Metal-only ECO on the routed spare top

source $::env(FLOW_DIR)/load.tcl
source $::env(METAL_ECO_CHANGE)
source $::env(FLOW_DIR)/scratch_routes.tcl
set reports $::env(REPORTS_DIR)
set dbu [$block getDbUnitsPerMicron]

# Lock every cell
# The change moves no cell, so placement is locked throughout and fillers stay where they are.
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}

# Centre of a pin, in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Check each pin against the start and move it
set changes [open $reports/metal_eco_changes.rpt w]
set changed_nets [dict create]
set created 0
foreach connection $metal_eco_connections {
  lassign $connection inst_name pin old_name new_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no cell $inst_name in the start layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  set found [expr {$old eq "NULL" ? "" : [net_name $old]}]
  if {$found ne $old_name} {
    error "metal eco: $inst_name/$pin holds '$found' in the start layout, the change expects '$old_name'"
  }
  set new [find_net $new_name]
  if {$new eq "NULL"} {
    set new [odb::dbNet_create $block $new_name]
    incr created
  }
  if {$old ne "NULL"} {
    dict set changed_nets $old_name 1
    $iterm disconnect
  }
  $iterm connect $new
  dict set changed_nets $new_name 1
}
puts "metal eco: [llength $metal_eco_connections] pins moved, $created nets created"

# Strip the wires of nets that lost every reader
# A spare module's tie net whose cells all took a function, and the old net of a rewired input, keep their
# driver alone. The nets stay, so that no cell loses its last connection.
set stripped {}
foreach name [dict keys $changed_nets] {
  set net [find_net $name]
  set readers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    }
  }
  if {$readers == 0 && [llength [$net getBTerms]] == 0} {
    lappend stripped $name
    dict unset changed_nets $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "metal eco: [llength $stripped] nets left without readers, their wires removed: [join $stripped {, }]"

# Record the change and the distance of each moved pin to its net
# The distance is taken to the nearest pin of the net that is not a pin of the changed cells themselves.
foreach connection $metal_eco_connections {
  lassign $connection inst_name pin old_name new_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [pin_centre $iterm] x y
  set nearest ""
  foreach other [[$iterm getNet] getITerms] {
    if {[string match spare_* [[$other getInst] getName]] || [$other getInst] eq [$iterm getInst]} {
      continue
    }
    lassign [pin_centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  puts $changes [format "%-36s %-8s %-22s %-30s %s" $inst_name $pin [expr {$old_name eq "" ? "-" : $old_name}] $new_name \
    [expr {$nearest eq "" ? "-" : [format "%.1f um" $nearest]}]]
}
foreach name $stripped {
  puts $changes "wires removed from $name, which keeps its driver alone"
}
close $changes
set changed [lsort [dict keys $changed_nets]]
set names [open $reports/metal_eco_nets.rpt w]
puts $names [join $changed "\n"]
close $names
puts "metal eco: [llength $changed] nets to route"

# Trace the level's chains from their scan outputs
# Buffers and delay cells on the shift path are passed through, and each flop is entered by its scan input.
proc trace_chain {port_index} {
  set out_port [$::block findBTerm "$::env(SCAN_OUT_PORT)\[$port_index\]"]
  set in_port [$::block findBTerm "$::env(SCAN_IN_PORT)\[$port_index\]"]
  if {$out_port eq "NULL" || $in_port eq "NULL"} {
    error "metal eco: no scan ports for chain $port_index"
  }
  set net [$out_port getNet]
  set flops {}
  while {1} {
    if {[lsearch -exact [$net getBTerms] $in_port] >= 0} {
      return [lreverse $flops]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength $flops] > 1000} {
      error "metal eco: chain $port_index breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL"} {
      lappend flops [string map {\\ {}} [$inst getName]]
      set net [$scan_input getNet]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        error "metal eco: chain $port_index passes [$inst getName], which is no buffer"
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
}

# Write the chain report with the new flop in its chain
set start_report [open $::env(METAL_ECO_START_CHAINS)]
set start_lines [split [string trim [read $start_report]] "\n"]
close $start_report
set report [open $reports/scan_chains.rpt w]
puts $report [lindex $start_lines 0]
set joined ""
foreach line [lrange $start_lines 1 end] {
  lassign $line chain clock length
  set flops [trace_chain $chain]
  set expected [expr {[lsearch -exact $flops $metal_eco_flop] >= 0 ? $length + 1 : $length}]
  if {[llength $flops] != $expected} {
    error "metal eco: chain $chain holds [llength $flops] flops, [expr {$expected - $length}] more than the start's $length expected"
  }
  if {$expected > $length} {
    set position [lsearch -exact $flops $metal_eco_flop]
    if {[lindex $flops [expr {$position + 1}]] ne $metal_eco_chain_successor} {
      error "metal eco: $metal_eco_flop is followed by [lindex $flops [expr {$position + 1}]] in chain $chain"
    }
    set joined [format "chain %s, %d flops, between %s and %s" $chain [llength $flops] \
      [lindex $flops [expr {$position - 1}]] $metal_eco_chain_successor]
  }
  puts $report [format "%-6s %-8s %7d  %s .. %s" $chain $clock [llength $flops] [lindex $flops 0] [lindex $flops end]]
}
close $report
if {$joined eq ""} {
  error "metal eco: $metal_eco_flop is in no chain of the level"
}
puts "metal eco: $metal_eco_flop joins $joined"

write_db $::env(OUTPUT_DB)

# Route the changed nets in a scratch copy
# Every other wire near them becomes an obstruction and its net is removed, and the merge step reads the
# changed nets' routes into the edited database.
set x0 ""
foreach name $changed {
  set net [find_net $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set margin [expr {$::env(METAL_ECO_WINDOW_MARGIN) * $dbu}]
puts [format "metal eco: window %.1f %.1f to %.1f %.1f um" \
  {*}[lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {expr {$value / double($dbu)}}]]
set changed_lookup [dict create]
foreach name $changed {
  dict set changed_lookup $name 1
}
lassign [obstruct_other_nets $changed_lookup [list [list $x0 $y0 $x1 $y1]] $margin] nets_removed obstructions
puts "metal eco: scratch copy keeps [llength $changed] nets, $nets_removed nets removed, $obstructions obstructions"

# Route the changed nets and write their routes alone
route_scratch_nets $changed $::env(METAL_ECO_ROUTING_LAYERS) $reports/metal_eco_route_drc.rpt
write_net_routes $reports/metal_eco_scratch.def $::env(METAL_ECO_ROUTES)
puts "metal eco: routes of [llength $changed] nets written"
