# Detector constraints for synthesis with clock gates

# Read the functional mode without the reset's exceptions
# Synthesis keeps the multiplexer of an enable on any path that an exception covers or that has no timing, and
# the paths from rst_n through the registers' clear pins reach nearly every enable. Synthesis times no hold, and
# the layout and sign-off read the reset's bound from the functional constraints.
set clk_period 6.51
set sdc_dir [file join [file dirname [info script]] .. msdd_detector]
source $sdc_dir/clocks.sdc
set_case_analysis 0 [get_ports {test_mode scan_en}]
source $sdc_dir/ports.sdc
source $sdc_dir/scan.sdc

# Time the raw reset as an input within its bound
set_input_delay 3.0 -clock clk [get_ports rst_n]
