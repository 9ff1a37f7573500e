# Repair hooks of the levels that recover area

# Give the setup slack beyond each repair's target back to area
# The router stores this in the design: timing-driven placement and setup repair then size down and unbuffer
# where slack is past their target. With OpenROAD alone the hook is empty, and its repairs keep what slack they find.
proc repair_for_area {} {
  set_opt_config -spend_slack 1
}

# Price the period against cell area in the repairs
# WEIGHT is the percent of cell area that one percent of the period is worth far from the target, which the router
# stores in the design. With OpenROAD alone the hook is empty, and its repairs take no price of area.
proc repair_for_timing {weight} {
  set_opt_config -area_per_period $weight
}
