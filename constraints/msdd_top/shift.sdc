# Top scan shift mode

set clk_period 40.0
set pclk_period 40.0
set reset_bound 16.0
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Shift every chain from the tester
set_case_analysis 1 [get_ports {test_mode scan_en}]

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
