# Flat timing of both levels
# One corner a session, as sign-off times each corner alone: with two loaded, clock latencies mix the corners.

set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORT_DIR)

# Read the corner's libraries
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}

# Link the top over the detector netlist
read_verilog $::env(DETECTOR_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design msdd_top

# Find the detector instances
set instances {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "msdd_detector"} {
    lappend instances [get_property $cell name]
  }
}
puts "flat: $mode $corner, detector instances [lsort $instances]"
if {[llength $instances] != 4} {
  error "flat: expected four detector instances, found [llength $instances]"
}

# Read the mode's constraints, first with the port budgets counted from the clock edge alone
set clock_tree_built $::env(CLOCK_TREE_BUILT)
set ::flat_reference {}
read_sdc $::env(MODE_SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Read each level's parasitics
# The constraints come first, because a load set after the parasitics is timed wrongly until they are read again.
# The detector's file describes one instance, so it is read once for every copy.
read_spef -corner $corner $::env(TOP_SPEF_[string toupper $corner])
foreach instance $instances {
  read_spef -corner $corner -path $instance $::env(DETECTOR_SPEF_[string toupper $corner])
}

# Count the port budgets from the top's own registers
# The top's sign-off sees each instance as one macro, so its mean clock arrival covers the top's registers alone;
# the register nearest that mean becomes the reference, and the budgets are set again from it.
proc top_register {pin instances} {
  set cell [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    return 0
  }
  set name [get_full_name $cell]
  foreach instance $instances {
    if {[string match "$instance/*" $name]} {
      return 0
    }
  }
  return 1
}
# The SDC's helper gives each rising-edge register's latency, midway between early and late.
if {$clock_tree_built} {
  foreach clock {clk pclk} {
    set times {}
    dict for {pin time} [dict get [::clock_arrival::sinks $clock] $corner] {
      if {[top_register $pin $instances]} {
        dict set times [get_full_name $pin] $time
      }
    }
    if {![dict size $times]} {
      error "flat: no register of the top on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set ranked [lmap {pin time} $times { list [expr {abs($time - $mean)}] $pin }]
    set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    dict set ::flat_reference $clock $chosen
    puts [format "flat: %s %s, %s reference %s, mean of %d top registers %.3f" $mode $corner $clock $chosen \
      [dict size $times] $mean]
  }
  source [file dirname $::env(MODE_SDC)]/ports.sdc
}

# Follow a driver back through buffers and inverters to a tie cell
proc constant_driver {pin} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      return 0
    }
    set master [get_property $cell ref_name]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 0
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    set drivers {}
    foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
      if {[string match sg13g2_* [get_property [get_cells -of_objects $candidate] ref_name]]} {
        lappend drivers $candidate
      }
    }
    if {[llength $drivers] != 1} {
      return 0
    }
    set pin [lindex $drivers 0]
  }
  return 0
}

# Check the annotation
# Tie nets with their buffers, open outputs (of spare cells, and of a cell whose only reader a metal-only change
# moved) and ports that drive nothing carry no wires, so they are left out of the count.
set annotation $reports/$mode.$corner.annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set unannotated {}
set constants 0
set open_outputs 0
set unloaded 0
set file [open $annotation]
while {[gets $file line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {$pin ne "" && [constant_driver $pin]} {
    incr constants
  } elseif {$pin ne "" &&
            [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] == 0} {
    incr open_outputs
  } elseif {$port ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
close $file
puts "flat: $mode $corner, [llength $unannotated] drivers without parasitics, besides $constants on tie nets, $open_outputs open outputs and $unloaded unloaded ports"
foreach name [lrange $unannotated 0 9] {
  puts "flat: $mode $corner, no parasitics on $name"
}

# Report the worst paths
set summary $reports/$mode.$corner.worst.rpt
file delete -force $summary
set base $reports/$mode.$corner
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $base.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $base.hold.rpt
foreach {check side} {setup max hold min} {
  set file [open $summary a]
  puts $file "\n$mode mode, $corner corner, $check"
  close $file
  report_checks -path_delay $side -group_path_count 1 -format summary -digits 3 >> $summary
}
# Worst paths across an instance's edge, which the top's sign-off times through the instance's views
set edge_pins [get_pins -of_objects [get_cells $instances]]
foreach {check side} {setup max hold min} {
  set file [open $summary a]
  puts $file "\n$mode mode, $corner corner, $check, worst path through a detector pin"
  close $file
  report_checks -path_delay $side -through $edge_pins -format summary -digits 3 >> $summary
}

# Report the worst slack through each port group of the instances, the groups of the detector's port budgets
proc path_slack {side pins file} {
  report_checks -path_delay $side -through $pins -format summary -digits 3 > $file
  set handle [open $file]
  set report [read $handle]
  close $handle
  if {[regexp {No paths found} $report]} {
    return none
  }
  set slack ""
  foreach line [split $report "\n"] {
    if {[regexp {\s(-?[0-9]+\.[0-9]+)\s*(\(VIOLATED\)|\(MET\))?\s*$} $line -> value]} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    error "flat: no slack in $file"
  }
  return $slack
}
foreach group {smp_* res_* cfg_* bist_* scan_* test_* rst_n} {
  set pins {}
  foreach instance $instances {
    foreach pin [get_pins -quiet $instance/$group] {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "flat: no detector pin matches $group"
  }
  set setup [path_slack max $pins $base.group.rpt]
  set hold [path_slack min $pins $base.group.rpt]
  puts [format "flat: %s %s, port group %-7s %3d pins  setup %8s  hold %8s" $mode $corner $group [llength $pins] \
    $setup $hold]
}
file delete -force $base.group.rpt

puts [format "flat: %-6s %-5s setup %8.3f ns  tns %9.3f ns  hold %8.3f ns  tns %9.3f ns" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
