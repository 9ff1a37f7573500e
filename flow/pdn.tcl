# Power grid

source $::env(FLOW_DIR)/load.tcl

# Connect the supply pins
# The SRAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/grid.tcl
pdngen -failed_via_report $::env(REPORTS_DIR)/pdn_failed_vias.rpt

write_db $::env(OUTPUT_DB)
