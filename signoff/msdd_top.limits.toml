# Drafthorse-MSDD top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the top's own estimate of 18,000 cells
cells = 36000

[limits]
# Half of the 3% static drop per rail; each detector instance takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 6.51

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 20.0

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0

# Ports: drive and load of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# West samples; in_ready is captured by the same neighbour
[[timing.port]]
name = "in_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# East decisions
[[timing.port]]
name = "out_*"
modes = ["func", "bist", "shift"]
output_ns = [0.0, 2.6]

# North APB
[[timing.port]]
name = "apb_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# North test pins
[[timing.port]]
name = ["scan_*", "test_*", "bist_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Throughput: the payload's peak of 48,000 bursts a second, from the sustained workload
[[goal]]
figure = "bench_bursts_per_s"
min = 48000

# Latency without contention: 8,192/E + 2,800 cycles from the last sample in to the last bit out
[[goal]]
figure = "latency_margin_cycles"
value = "8192 / bench_engines + 2800 - bench_latency_cycles"
min = 0

# Outline, fixed at each RTL freeze, about twice as wide (west to east) as it is tall: release 1.0's
# 3,472.32 x 1,701.00 um (5,906,416 um2); release 2.0's grows with its taller detector, within this ceiling
[[goal]]
figure = "die_area_um2"
max = 6300000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
