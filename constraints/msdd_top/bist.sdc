# Top memory BIST mode

set clk_period 6.51
set pclk_period 20.0
set reset_bound 6.0
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Hold the test controls off during a BIST session
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Find the queue macros
set queue_macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]

# Hand every queue macro to the BIST port
# The sequencer owns the macros for the whole session, so the wrappers hold the functional enables low and only the A_BIST_* checks remain.
set_case_analysis 0 [get_pins -of_objects $queue_macros -filter "name == A_MEN"]
# Raise the macros' BIST select as the sequencer does for the session
set_case_analysis 1 [get_pins -of_objects $queue_macros -filter "name == A_BIST_EN"]

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
source $sdc_dir/scan.sdc
