# A released layout, kept as it is

source $::env(FLOW_DIR)/load.tcl

# Every instance of a block must find its master in the views just read
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [get_lib_cells -quiet */[$master getName]] eq ""} {
    error "keep: no timing view for [$inst getName] ([$master getName])"
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(OUTPUT_DB)
