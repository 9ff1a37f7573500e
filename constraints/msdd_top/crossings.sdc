# Top crossings and resets

# Bound the configuration, status and BIST start crossings
# The held data and the request that follows it cross together, so a bound under one core period keeps the data ahead of the synchronized request.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold between the unrelated core and APB clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Bound the status copies back to the APB domain for the same reason
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold between the unrelated APB and core clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound the raw resets to their synchronizers and the instances
# Both resets are asserted asynchronously, so only the spread of the assertion is bounded.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Drop hold on the asynchronous resets, whose release is timed after the synchronizers
set_false_path -hold -from [get_ports {rst_n presetn}]

# End the raw reset at the instances' pins
# An instance bounds its own part from the pin to its synchronizer, and its timing model has no check at the pin, so the top's part ends there.
# The flow may give the top's part less (instance_reset_margin), so that the instance's own part fits in the bound when both are timed flat; sign-off and flat timing leave it at 0.
set instance_reset_bound [expr {$reset_bound - ([info exists ::instance_reset_margin] ? $::instance_reset_margin : 0.0)}]
set_max_delay $instance_reset_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_det*/rst_n}]

# Bound the BIST start pin to its synchronizer
# The bound includes the 16 ns outside budget and leaves 4 ns from the pin to the first stage.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports bist_start]
# Drop hold on the asynchronous start level
set_false_path -hold -from [get_ports bist_start]

# Bound the BIST result pins, which the tester reads through its own synchronizer
# The bound includes the 16 ns outside budget and leaves 4 ns from the register to the pin.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports {bist_done bist_fail}]
