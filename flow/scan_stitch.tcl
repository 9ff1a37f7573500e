# Scan stitching by location

source $::env(FLOW_DIR)/load.tcl

# Spread the cells once
global_placement -skip_io -density $::env(PLACE_DENSITY)

proc is_scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# Follow a net back through buffers, inverters and clock gates to its source
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return NULL
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $::env(CLOCK_GATE_CELL)} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "inst:[$inst getName]"
    }
  }
  return NULL
}

# Group the scan flops by clock root
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set root [net_source [[$inst findITerm CLK] getNet]]
    if {![string match port:* $root]} {
      error "scan: [$inst getName] is clocked from $root, not from a clock port"
    }
    lappend domain_flops([string range $root 5 end]) $inst
    set domain_of($inst) [string range $root 5 end]
  }
}
set domains [lsort [array names domain_flops]]
set total 0
foreach domain $domains {
  incr total [llength $domain_flops($domain)]
  puts "scan: [llength $domain_flops($domain)] flops on $domain"
}

# Mark flops that must not end a chain
# A synchronizer's first stage, or any flop loaded straight from a port, another domain or a constant, would drive scan_out.
proc is_first_stage {inst} {
  set source [net_source [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} {
    return 1
  }
  if {[string match port:* $source]} {
    return 1
  }
  set driver [[ord::get_db_block] findInst [string range $source 5 end]]
  if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
    return 1
  }
  if {[is_scan_flop $driver] && $::domain_of($driver) ne $::domain_of($inst)} {
    return 1
  }
  return 0
}

# Count the blocks' chains and the level's own from the scan ports
# The blocks take the first chains, in the order of their names.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BLOCK_MASTER)} {
    lappend blocks [$inst getName]
  }
}
set blocks [lsort -dictionary $blocks]
set block_chains 0
if {[llength $blocks] > 0} {
  set block_master [[ord::get_db] findMaster $::env(BLOCK_MASTER)]
  while {[$block_master findMTerm "$::env(SCAN_IN_PORT)\[$block_chains\]"] ne "NULL"} {
    incr block_chains
  }
}
set offset [expr {[llength $blocks] * $block_chains}]
if {$offset != $::env(SCAN_CHAIN_OFFSET)} {
  puts "scan: warning: the blocks take $offset chains, the settings $::env(SCAN_CHAIN_OFFSET)"
}
set ports 0
while {[$block findBTerm "$::env(SCAN_IN_PORT)\[$ports\]"] ne "NULL"} {
  incr ports
}
set chains [expr {$ports - $offset}]
if {$chains != $::env(SCAN_CHAINS)} {
  puts "scan: warning: the ports give $chains chains, the settings $::env(SCAN_CHAINS)"
}

# Share the chains among the domains
set max_length $::env(SCAN_MAX_LENGTH)
if {$total > $chains * $max_length} {
  puts "scan: warning: $total flops need [expr {int(ceil(double($total) / $max_length))}] chains of $max_length, only $chains exist"
}
if {[llength $domains] > $chains} {
  error "scan: [llength $domains] clock domains for $chains chains"
}
set left $chains
foreach domain $domains {
  set count [llength $domain_flops($domain)]
  set share [expr {max(1, int(round(double($chains) * $count / $total)))}]
  set share [expr {max($share, int(ceil(double($count) / $max_length)))}]
  set domain_chains($domain) $share
  incr left -$share
}
set largest [lindex [lsort -command {apply {{a b} {
  expr {[llength $::domain_flops($a)] - [llength $::domain_flops($b)]}
}}} $domains] end]
incr domain_chains($largest) $left
foreach domain $domains {
  if {$domain_chains($domain) < 1} {
    error "scan: no chain left for $domain"
  }
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order each domain in columns
# Each column runs down its west half and back up its east half, so both ends lie near the north edge.
set chain_index 0
set chain_lists {}
foreach domain $domains {
  set located {}
  foreach inst $domain_flops($domain) {
    lappend located [concat [location $inst] [list $inst]]
  }
  set located [lsort -integer -index 0 $located]
  set count [llength $located]
  set columns $domain_chains($domain)
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set members [lrange $located $first $last]
    set half [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $members $half end]]
    set order {}
    foreach item [concat $down $up] {
      lappend order [lindex $item 2]
    }

    # Move a safe flop to the end
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [is_first_stage [lindex $order $end]]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan: chain $chain_index on $domain has no flop that may end it"
    }
    set safe [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $safe]]

    lappend chain_lists [list $domain $order]
    incr chain_index
  }
}

set dropped_ties {}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Pass the first chains through the blocks
set index 0
foreach name $blocks {
  set inst [$block findInst $name]
  for {set chain 0} {$chain < $block_chains} {incr chain} {
    set port_index [expr {$index * $block_chains + $chain}]
    foreach {pin port} [list $::env(SCAN_IN_PORT) $::env(SCAN_IN_PORT) $::env(SCAN_OUT_PORT) $::env(SCAN_OUT_PORT)] {
      set iterm [$inst findITerm "$pin\[$chain\]"]
      set bterm [port_net "$port\[$port_index\]"]
      set port_net [$bterm getNet]
      if {$port_net ne "NULL" && [$iterm getNet] eq $port_net} {
        continue
      }
      if {$pin eq $::env(SCAN_OUT_PORT)} {
        if {$port_net ne "NULL"} {
          $bterm disconnect
          lappend dropped_ties [$port_net getName]
        }
        if {[$iterm getNet] eq "NULL"} {
          $iterm connect [odb::dbNet_create $block "${name}_${pin}_$chain"]
        }
        $bterm connect [$iterm getNet]
      } else {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        if {$port_net eq "NULL"} {
          set port_net [odb::dbNet_create $block "${port}_$port_index"]
          $bterm connect $port_net
        }
        $iterm connect $port_net
      }
    }
  }
  puts "scan: $name carries chains [expr {$index * $block_chains}] to [expr {($index + 1) * $block_chains - 1}]"
  incr index
}

# Stitch the chains to their ports
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock length "first .. last"]
set chain_index 0
foreach chain $chain_lists {
  lassign $chain domain order
  set port_index [expr {$offset + $chain_index}]
  set in_port [port_net "$::env(SCAN_IN_PORT)\[$port_index\]"]
  set out_port [port_net "$::env(SCAN_OUT_PORT)\[$port_index\]"]

  # Feed each flop from the one before
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$::env(SCAN_IN_PORT)_$port_index"]
    $in_port connect $previous
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }

  # Drive the scan output from the last flop
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    lappend dropped_ties [$old_net getName]
  }
  $out_port connect $previous

  puts $report [format "%-6d %-8s %7d  %s .. %s" $port_index $domain [llength $order] \
    [string map {\\ ""} [[lindex $order 0] getName]] [string map {\\ ""} [[lindex $order end] getName]]]
  incr chain_index
}
close $report

# Remove the ties and buffers that held the scan outputs low
proc sweep_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
    lappend drivers [$iterm getInst]
  }
  set removed 0
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^sg13g2_(tie|buf|inv)} [[$inst getMaster] getName]]} {
      return 0
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    incr removed [sweep_dead $input]
  }
  return $removed
}

set removed 0
foreach name [lsort -unique $dropped_ties] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [sweep_dead $net]
  }
}
puts "scan: $chain_index chains stitched, $removed constant cells removed"

# Place the pins again beside their cells
source $::env(FLOW_DIR)/pins.tcl

write_db $::env(OUTPUT_DB)
