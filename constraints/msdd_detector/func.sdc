# Detector functional mode

set clk_period 6.51
set reset_bound 3.0
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Hold the test controls off in functional use
set_case_analysis 0 [get_ports {test_mode scan_en}]

source $sdc_dir/ports.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/scan.sdc
