# Router hooks of the functional ECO

# Open the incremental session before the edit
# The router's own session places the changed cells later, routes the changed nets and may take fillers out
# where a new cell needs room. With OpenROAD alone this is global_route -start_incremental.
proc eco_open_session {} {
  follow_edits
}

# Place the new cells and route the changed nets, detailed routing included
proc eco_place_and_route {} {
  return [follow_edits -detailed]
}

# Repair the edit on extracted wires, routing and extracting again after each round
proc eco_repair {setup_margin hold_margin rules} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args "-ext_model_file $rules"
}

# Count opens, dead ends and rings in the wiring
proc eco_wiring_faults {} {
  return [check_wiring]
}
