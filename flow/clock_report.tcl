# Clock latency and skew by corner

# Rise arrival of a rising clock edge at a pin, midway between early and late
proc clock_arrival {pin corner} {
  lindex [clock_and_arrival $pin $corner] 1
}

proc clock_and_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

# Sort the clock pins into registers, SRAMs and blocks
set register_pins {}
set gate_pins {}
set sram_pins {}
set block_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match RM_IHPSG13_* $master_name]} {
    lappend sram_pins [list $inst A_CLK]
  } elseif {$master_name eq $::env(BLOCK_MASTER)} {
    lappend block_pins [list $inst clk]
  } elseif {$master_name eq $::env(CLOCK_GATE_CELL)} {
    lappend gate_pins [list $inst CLK]
  } elseif {[string match sg13g2_*df* $master_name]} {
    lappend register_pins [list $inst CLK]
  }
}

proc sta_pin {item} {
  lassign $item inst pin
  sta::db_to_sta_pin [$inst findITerm $pin]
}

# Find the capture registers behind each SRAM output
# Repair may leave a buffer between A_DOUT and its register, so one buffer is followed.
proc capture_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $master_name]} {
          lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master_name]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
  lsort -unique $found
}

# Read the detector's own latencies for the top
set block_latency {}
if {[llength $block_pins] > 0 && [info exists ::env(BLOCK_CLOCK_REPORT)] && [file readable $::env(BLOCK_CLOCK_REPORT)]} {
  set handle [open $::env(BLOCK_CLOCK_REPORT)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^registers\s+(\S+)\s+\d+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> corner low mean high]} {
      dict set block_latency $corner [list $low $mean $high]
    }
  }
  close $handle
}

set latency_lines [list [format "%-12s %-6s %6s %8s %8s %8s %8s  %s" group corner count min_ns mean_ns max_ns skew_ns pin]]
set sram_lines [list [format "%-6s %8s %12s %12s %8s  %s" corner clock_ns capture_min capture_max late_ns macro]]
foreach corner $::env(CORNERS) {
  puts "clock report: $corner corner"

  # Latency of the level's own registers, by clock
  set register_times {}
  foreach item $register_pins {
    set found [clock_and_arrival [sta_pin $item] $corner]
    if {[llength $found] == 2} {
      lassign $found clock time
      dict lappend register_times $clock $time
      set arrival([lindex $item 0],$corner) $time
    }
  }
  foreach clock [lsort [dict keys $register_times]] {
    set times [dict get $register_times $clock]
    lassign [summary $times] low mean high
    lappend latency_lines [format "%-12s %-6s %6d %8.3f %8.3f %8.3f %8.3f  %s" registers $corner [llength $times] $low $mean $high [expr {$high - $low}] $clock]
  }
  lassign [summary [dict get $register_times $::env(CORE_CLOCK)]] low mean high

  # Clock gates
  foreach item $gate_pins {
    set time [clock_arrival [sta_pin $item] $corner]
    lappend latency_lines [format "%-12s %-6s %6d %8.3f %8s %8s %8s  %s" gate $corner 1 $time "" "" "" [string map {\\ ""} [[lindex $item 0] getName]]]
  }

  # Instance pins, and the instance registers behind them
  set all_low $low
  set all_high $high
  foreach item $block_pins {
    set time [clock_arrival [sta_pin $item] $corner]
    set name [string map {\\ ""} [[lindex $item 0] getName]]
    if {![dict exists $block_latency $corner]} {
      lappend latency_lines [format "%-12s %-6s %6d %8.3f %8s %8s %8s  %s/clk, no detector latency" instance $corner 1 $time "" "" "" $name]
      continue
    }
    lassign [dict get $block_latency $corner] inner_low inner_mean inner_high
    set reach_low [expr {$time + $inner_low}]
    set reach_high [expr {$time + $inner_high}]
    set all_low [expr {min($all_low, $reach_low)}]
    set all_high [expr {max($all_high, $reach_high)}]
    lappend latency_lines [format "%-12s %-6s %6s %8.3f %8.3f %8.3f %8.3f  %s/clk at %.3f" \
      instance $corner "" $reach_low [expr {$time + $inner_mean}] $reach_high [expr {$reach_high - $reach_low}] $name $time]
  }
  if {[llength $block_pins] > 0} {
    lappend latency_lines [format "%-12s %-6s %6s %8.3f %8s %8.3f %8.3f  %s" both_levels $corner "" $all_low "" $all_high [expr {$all_high - $all_low}] $::env(CORE_CLOCK)]
  }

  # Each SRAM against its capture registers
  foreach item $sram_pins {
    set macro [lindex $item 0]
    set time [clock_arrival [sta_pin $item] $corner]
    set captures {}
    foreach inst [capture_registers $macro] {
      if {[info exists arrival($inst,$corner)]} {
        lappend captures $arrival($inst,$corner)
      }
    }
    set name [string map {\\ ""} [$macro getName]]
    if {[llength $captures] == 0} {
      lappend sram_lines [format "%-6s %8.3f %12s %12s %8s  %s, no capture register" $corner $time "" "" "" $name]
      continue
    }
    lassign [summary $captures] capture_low capture_mean capture_high
    lappend sram_lines [format "%-6s %8.3f %12.3f %12.3f %8.3f  %s" $corner $time $capture_low $capture_high [expr {$time - $capture_low}] $name]
  }
}

# Write the report
set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock latency at the registers (mean of early and late arrival)"
puts $report [join $latency_lines "\n"]
puts $report "\nSRAM clock against its capture registers (late_ns above 0: the macro is clocked after the earliest one)"
puts $report [join $sram_lines "\n"]
close $report
puts [exec cat $::env(CLOCK_REPORT)]
