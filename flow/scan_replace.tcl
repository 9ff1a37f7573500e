# Scan flop swap

source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Find the scan enable
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "no net on port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]

# Swap every flop for its scan twin
# The old cell is removed and the new one takes its name and nets, because the twin has two more pins.
set flops {}
foreach inst [$block getInsts] {
  if {[info exists scan_twin([[$inst getMaster] getName])]} {
    lappend flops $inst
  }
}
set swapped 0
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable_net
  incr swapped
}

# Report what is left
set plain 0
foreach inst [$block getInsts] {
  if {[info exists scan_twin([[$inst getMaster] getName])]} {
    incr plain
  }
}
puts "scan: $swapped flops swapped, $plain left"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

write_db $::env(OUTPUT_DB)
