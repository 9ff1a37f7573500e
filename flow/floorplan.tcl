# Floorplan

source $::env(FLOW_DIR)/load.tcl

# Make the die, core and rows
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area $::env(DIE_AREA) \
  -core_area $::env(CORE_AREA)

# Put the lower metals on the cell grid
# The platform's Metal1 to Metal5 tracks miss the cells' pin grid, which slows routing.
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place the macros
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/macros.tcl

# Cut rows around the macros
# Rows shorter than a few cells only collect stragglers next to a macro, so they go too.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(ROW_MIN_WIDTH)

# Place the pins
source $::env(FLOW_DIR)/pins.tcl

write_db $::env(OUTPUT_DB)
