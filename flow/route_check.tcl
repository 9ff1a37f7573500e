# Routed layout check

set failures 0
set mode $::env(CHECK_MODE)

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "pass: $message"
}

# Count the object queries of the constraint files that find nothing
# Only calls made straight from a file under the constraints folder count, so the helpers' own searches are left out.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      set caller [info frame -1]
      if {[dict exists $caller file] && [string match */constraints/* [file normalize [dict get $caller file]]]} {
        lappend ::unmatched "[file tail [dict get $caller file]]:[dict get $caller line] COMMAND $args"
      }
    }
    return $found
  }]
}

set ::env(SDC_FILE) constraints/$::env(DESIGN_NAME)/$mode.sdc
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/slack.tcl

# Spoil the constraints on request
# The self-test adds a query of a missing port, takes the setup margin away and unclocks one register.
set spoil [expr {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL)}]
if {$spoil} {
  file mkdir $::env(REPORTS_DIR)/constraints
  set handle [open $::env(REPORTS_DIR)/constraints/spoil.sdc w]
  puts $handle {set_false_path -from [get_ports no_such_port]}
  close $handle
  source $::env(REPORTS_DIR)/constraints/spoil.sdc
  set_clock_uncertainty -setup 10.0 [all_clocks]
  set_disable_timing [lindex [get_cells -filter "ref_name =~ sg13g2_sdf*" *] 0] -from CLK -to Q
}

# Constraints that match nothing
if {[llength $unmatched] == 0} {
  pass "every object query of $mode.sdc finds something"
} else {
  foreach item [lrange $unmatched 0 9] {
    fail "matches nothing: $item"
  }
}

# Unconstrained endpoints
# An input port that drives nothing, and a block pin whose timing model has no check, are noted but pass, as in sign-off.
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
foreach line [split $setup_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match -nocase *unconstrained* $name] || [string match Warning* $name]} {
    continue
  }
  set port [$block findBTerm $name]
  if {$port ne "NULL" && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
    puts "note: input $name drives nothing"
    continue
  }
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $::env(BLOCK_MASTER)} {
      puts "note: $name has no check in the timing model of $::env(BLOCK_MASTER)"
      continue
    }
  }
  incr unconstrained
  if {$unconstrained <= 10} {
    fail "unconstrained endpoint $name in $mode mode"
  }
}
if {$unconstrained == 0} {
  pass "every endpoint is constrained in $mode mode"
}

# Negative slack not on the pending list
set pending {}
if {[file readable signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $handle
}
extract_for_timing $::env(REPORTS_DIR)/check_$mode.spef
foreach corner $::env(CORNERS) {
  foreach {side check} {max setup min hold} {
    lassign [corner_slack $corner $side] worst
    set item "$::env(DESIGN_NAME):slack:$check/$mode/$::env([string toupper $corner]_CORNER_NAME)"
    set listed 0
    foreach key $pending {
      if {[string match $key $item]} {
        set listed 1
      }
    }
    if {$worst eq ""} {
      fail "no $check paths at the $corner corner in $mode mode"
    } elseif {$worst < 0 && !$listed} {
      fail "$check slack $worst ns at the $corner corner in $mode mode, not on the pending list ($item)"
    } else {
      pass "$check slack $worst ns at the $corner corner in $mode mode[expr {$listed ? ", pending" : ""}]"
    }
  }
}

# Spoil the layout on request
# The self-test removes one net's wires, cuts one supply pin and shifts one macro off the grid.
if {$spoil} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
      odb::dbWire_destroy [$net getWire]
      puts "check: spoiled the wires of [$net getName]"
      break
    }
  }
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$inst getMaster] isFiller]} {
      $iterm disconnect
      puts "check: spoiled the supply of [$inst getName]"
      break
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$box xMin] + 3}] [$box yMin]
      $inst setPlacementStatus FIRM
      puts "check: spoiled the place of [$inst getName]"
      break
    }
  }
}

# Legal placement and macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macro_faults 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "$name is off the manufacturing grid"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
    incr macro_faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
    incr macro_faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr macro_faults
    }
  }
}
if {[catch {check_placement} message]} {
  fail "illegal placement: $message"
} elseif {$macro_faults == 0} {
  pass "placement legal, [llength $macros] macros on the grid, inside the core and apart"
}

# Supply pins on their nets
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
    incr open_supplies
  }
}
if {$open_supplies == 0} {
  pass "every supply pin is on its net and both grids are joined"
}

# Routed nets
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 5} {
      fail "net [$net getName] has no wires"
    }
  }
}
if {$unrouted == 0} {
  pass "every signal net with two or more pins is routed"
}

# Router rule violations and antennas
set drc_report $::env(REPORTS_DIR)/route_drc.rpt
if {![file readable $drc_report]} {
  fail "no router violation report at $drc_report"
} else {
  set handle [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
  if {$violations > 0} {
    fail "$violations router rule violations in $drc_report"
  } else {
    pass "no router rule violations"
  }
}
set antennas [check_antennas]
if {$antennas > 0} {
  fail "$antennas antenna violations"
} else {
  pass "no antenna violations"
}

if {$failures > 0} {
  puts "route check: $failures failures in $mode mode"
  exit 1
}
puts "route check: passed in $mode mode"
exit 0
