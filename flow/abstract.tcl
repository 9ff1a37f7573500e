# Block views for the top

source $::env(FLOW_DIR)/load.tcl

# Write the abstract
# Every layer that the block uses is closed over its whole outline, so the top routes over it only above TopMetal1.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef

# Write the slow timing model
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN_NAME)_slow \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_slow.lib
