# Diodes at the detector edges

# The top's antenna check sees the wires inside a detector only through the figures of its abstract.
# To avoid a fault that shows only in the merged GDS, a diode is put beside each input pin and beside each top cell that an output drives.
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set diode_count 0

proc add_diode {net x y} {
  set name "edge_diode_$::diode_count"
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diode_count
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BLOCK_MASTER)} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Stand the diode just outside the edge that holds the pin
      set pin [$iterm getBBox]
      set x [$pin xMin]
      if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
        set y [expr {[$outline yMin] - [ord::microns_to_dbu 4.0]}]
      } else {
        set y [expr {[$outline yMax] + [ord::microns_to_dbu 1.0]}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] getType] ne "CORE"} {
          continue
        }
        set box [[$load getInst] getBBox]
        add_diode $net [$box xMax] [$box yMin]
      }
    }
  }
}
puts "diodes: $diode_count beside the detector edges"
