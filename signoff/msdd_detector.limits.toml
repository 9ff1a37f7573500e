# Drafthorse-MSDD detector instance: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the instance's estimate of 30,000 cells
cells = 60000

[limits]
# Half of the 3% static drop per rail; the top takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline, fixed at each RTL freeze: release 1.0's 668.64 x 1,421.28 um (950,335 um2) was sized for 62% as
# placed; release 1.4 routes it at 63.8% with spare cells. Release 2.0's is sized for 62% as routed, within this ceiling
[[goal]]
figure = "die_area_um2"
max = 1020000
