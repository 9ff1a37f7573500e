# Top constraints for synthesis with clock gates

# Read the functional mode without the resets' exceptions
# As in the detector, synthesis keeps the multiplexer of an enable on any path that an exception covers, and the
# paths from the resets through the registers' clear pins reach nearly every enable. The crossings between the
# core and APB clocks keep their bounds.
set clk_period 6.51
set pclk_period 20.0
set sdc_dir [file join [file dirname [info script]] .. msdd_top]
source $sdc_dir/clocks.sdc
set_case_analysis 0 [get_ports {test_mode scan_en}]
source $sdc_dir/ports.sdc
source $sdc_dir/scan.sdc

# Bound the crossings between the unrelated clocks
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Time the raw resets as inputs, half a period into the cycle
set_input_delay 3.0 -clock clk [get_ports rst_n]
set_input_delay 3.0 -clock pclk [get_ports presetn]

# Bound the BIST pins, which cross asynchronously
set_max_delay 20.0 -ignore_clock_latency -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]
set_max_delay 20.0 -ignore_clock_latency -to [get_ports {bist_done bist_fail}]
