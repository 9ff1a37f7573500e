# Detector reset

# Bound the raw reset to the instance's own synchronizer
# The reset is asserted asynchronously, so only the spread of the assertion is bounded.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# Drop hold on the raw reset, whose release is timed after the synchronizer
set_false_path -hold -from [get_ports rst_n]
