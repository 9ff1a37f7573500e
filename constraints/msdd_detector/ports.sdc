# Detector ports

# Drive the inputs from the top's buffers
# Leave drivers out when the top's timing views are written, because the timing model would count the clock driver into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Load every output like a top port
set_load 0.010 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# A level's flow may repair its inputs to a tighter hold budget than sign-off judges, which it sets in
# port_hold_margin, so that its hold repair pads the input paths; sign-off and flat timing leave it at 0.
set input_hold [expr {[info exists ::port_hold_margin] ? -$::port_hold_margin : 0.0}]

# South sample bus from the bus stage beside the instance
set sample_inputs [get_ports {smp_valid smp_first smp_last smp_data[*] smp_desc[*]}]
set_input_delay {*}$core_clock -max 2.0 $sample_inputs
set_input_delay {*}$core_clock -min $input_hold $sample_inputs

# South result bus and handshakes
set south_inputs [get_ports res_grant]
set south_outputs [get_ports {smp_free res_req res_valid res_first res_data[*]}]
set_input_delay {*}$core_clock -max 2.0 $south_inputs
set_input_delay {*}$core_clock -min $input_hold $south_inputs
set_output_delay {*}$core_clock -max 2.0 $south_outputs
set_output_delay {*}$core_clock -min 0.0 $south_outputs

# North configuration and BIST from the north-west corner of the top
set north_inputs [get_ports {cfg_doppler_base[*] cfg_doppler_delta[*] cfg_forget[*] bist_start}]
set north_outputs [get_ports {bist_done bist_fail[*]}]
set_input_delay {*}$core_clock -max 3.5 $north_inputs
set_input_delay {*}$core_clock -min $input_hold $north_inputs
set_output_delay {*}$core_clock -max 3.5 $north_outputs
set_output_delay {*}$core_clock -min 0.0 $north_outputs

# North test pins
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 20.0 $test_inputs
set_input_delay {*}$core_clock -min $input_hold $test_inputs
set_output_delay {*}$core_clock -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
