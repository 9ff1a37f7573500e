# Top ports

# Drive every input from a buffer and load every output
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Count budgets from the mean clock arrival
# Flat timing of both levels sets flat_reference to registers of the top alone, because the mean over the flat
# netlist would count the instances' registers too; it is empty while the tree's arrivals are measured.
source /opt/signoff/sdc.tcl
if {[info exists ::flat_reference]} {
  set core_clock [list -clock clk]
  set apb_clock [list -clock pclk]
  if {[dict size $::flat_reference]} {
    lappend core_clock -reference_pin [get_pins [dict get $::flat_reference clk]]
    lappend apb_clock -reference_pin [get_pins [dict get $::flat_reference pclk]]
  }
} else {
  set core_clock [at_mean_arrival clk]
  set apb_clock [at_mean_arrival pclk]
}

# Tighten the output hold budgets in the flow alone
# The flow's reference register shares up to 0.1 ns of the tree with the output registers, which a chip's capture
# register never does, and the kit's newer Liberty revision reads those paths up to 0.07 ns faster. The flow sets
# port_hold_margin, so that its hold repair pads the output paths; sign-off and flat timing leave it at 0.
set output_hold [expr {[info exists ::port_hold_margin] ? -$::port_hold_margin : 0.0}]

# West samples
set west_inputs [get_ports {in_valid in_first in_last in_data[*] in_desc[*]}]
set_input_delay {*}$core_clock -max 2.9 $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs
set_output_delay {*}$core_clock -max 2.9 [get_ports in_ready]
set_output_delay {*}$core_clock -min $output_hold [get_ports in_ready]

# East decisions
set east_outputs [get_ports {out_valid out_first out_data[*]}]
set_output_delay {*}$core_clock -max 2.6 $east_outputs
set_output_delay {*}$core_clock -min $output_hold $east_outputs

# North APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 8.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min $output_hold $apb_outputs

# North test pins
set test_inputs [get_ports {test_mode scan_en bist_start}]
set test_outputs [get_ports {bist_done bist_fail}]
set_input_delay {*}$core_clock -max 16.0 $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max 16.0 $test_outputs
set_output_delay {*}$core_clock -min $output_hold $test_outputs

# Split the scan pins by the clock of their chain
# The APB flops form the last top chain, which shifts on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 55} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set apb_scan_in [get_ports {scan_in[55]}]
set apb_scan_out [get_ports {scan_out[55]}]

# Core scan chains
# The flow may repair the scan inputs to a tighter hold budget (scan_input_hold_margin), for the instances' chains
# that Liberty 0.1.4 reads faster than the instances' timing models do; sign-off and flat timing leave it at 0.
set scan_input_hold [expr {[info exists ::scan_input_hold_margin] ? -$::scan_input_hold_margin : 0.0}]
set_input_delay {*}$core_clock -max 16.0 $core_scan_in
set_input_delay {*}$core_clock -min $scan_input_hold $core_scan_in
set_output_delay {*}$core_clock -max 16.0 $core_scan_out
set_output_delay {*}$core_clock -min $output_hold $core_scan_out

# APB scan chain
set_input_delay {*}$apb_clock -max 16.0 $apb_scan_in
set_input_delay {*}$apb_clock -min 0.0 $apb_scan_in
set_output_delay {*}$apb_clock -max 16.0 $apb_scan_out
set_output_delay {*}$apb_clock -min $output_hold $apb_scan_out
