# Clock gate test pins

source $::env(FLOW_DIR)/load.tcl

# Find the scan enable
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "no net on port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]

# Join every clock gate's test pin to the scan enable
# Synthesis ties the test pin of the gates that it infers low, and in shift every gate must pass the clock.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  set test_net [$test_pin getNet]
  if {$test_net eq $enable_net} {
    continue
  }
  if {$test_net ne "NULL" && [lsearch -exact $ties $test_net] < 0} {
    lappend ties $test_net
  }
  $test_pin disconnect
  $test_pin connect $enable_net
  incr joined
}

# Remove the tie cells left without a load
set removed 0
foreach net $ties {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
}

# Count the gates whose test pin is not the scan enable
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL) && [[$inst findITerm SCE] getNet] ne $enable_net} {
    incr left
  }
}
puts "scan gates: $joined clock gates joined to $::env(SCAN_ENABLE_PORT), $removed tie cells removed, $left left"
if {$left > 0} {
  error "$left clock gates have a test pin off $::env(SCAN_ENABLE_PORT)"
}

write_db $::env(OUTPUT_DB)
