# Clock gates of a routed level

set mode $::env(CHECK_MODE)
set ::env(SDC_FILE) constraints/$::env(DESIGN_NAME)/$mode.sdc
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/slack.tcl
extract_for_timing $::env(REPORTS_DIR)/clock_gates_$mode.spef

# Count the gates and the registers each one clocks, through the buffers below it
proc registers_below {net} {
  set count 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [string match sg13g2_*df* [$master getName]]} {
      incr count
    } elseif {[string match sg13g2_*buf* [$master getName]] || [string match sg13g2_*inv* [$master getName]]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [registers_below [$output getNet]] below below_buffers
          incr count $below
          incr buffers $below_buffers
        }
      }
    }
  }
  return [list $count $buffers]
}

# Synthesis names the gates that it infers clockgate$N; the RTL's own are the engine gates
set gates {}
set all_registers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr all_registers
  }
}
foreach {kind pattern} {inferred {clockgate$*} "in the RTL" *} {
  set count 0
  set registers 0
  set buffers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL) || [lsearch -exact $gates $inst] >= 0
        || ![string match $pattern [$inst getName]]} {
      continue
    }
    lappend gates $inst
    incr count
    lassign [registers_below [[$inst findITerm GCLK] getNet]] below below_buffers
    incr registers $below
    incr buffers $below_buffers
  }
  puts [format "clock gates: %s mode: %d gates %s clock %d of %d registers (%.1f%%) through %d buffers" $mode \
    $count $kind $registers $all_registers [expr {100.0 * $registers / max($all_registers, 1)}] $buffers]
}

# Clock arrival at the gates
set arrivals {}
foreach inst $gates {
  if {![string match {clockgate$*} [$inst getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
if {[llength $arrivals] > 0} {
  puts [format "clock gates: %s mode: clock arrival at the inferred gates %.3f to %.3f ns" $mode [lindex $arrivals 0] \
    [lindex $arrivals end]]
}

# Worst gating checks at each corner
set enables [get_pins -of_objects [get_cells -filter "ref_name == $::env(CLOCK_GATE_CELL)" *] -filter "name == GATE"]
foreach corner $::env(CORNERS) {
  foreach {kind label} {max setup min hold} {
    set path [find_timing_paths -to $enables -path_delay $kind -group_path_count 1 -scenes $corner]
    if {[llength $path] == 0} {
      puts "clock gates: $mode mode: $corner: no $label check at the gates"
      continue
    }
    puts [format "clock gates: %s mode: %s: worst %s slack of the gating checks %.3f ns" $mode $corner $label \
      [get_property [lindex $path 0] slack]]
  }
}
