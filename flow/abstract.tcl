# Block views for the top

source $::env(FLOW_DIR)/load.tcl
set corner $::env(CORNERS)

# Write the abstract once
# Every layer that the block uses is closed over its whole outline, so the top routes over it only above Metal5.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}

# Write this corner's timing model on the extracted wires
# The session holds this corner alone, because a second corner would lend the model its clock-to-output times.
read_spef $::env(FINAL_SPEF)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
