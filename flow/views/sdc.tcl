# Hand-off constraints of one mode

read_db $::env(INPUT_DB)

# Read every corner's libraries and sign-off's parasitics
# The parasitics come before the constraints, as in sign-off, because the port budgets count from the registers'
# clock arrival on the extracted wires.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
foreach corner $::env(CORNERS) spef $::env(SPEF_FILES) {
  read_spef -corner $corner $spef
}

# Read the mode's constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the constraints as plain values and object queries
write_sdc $::env(VIEW_SDC)
