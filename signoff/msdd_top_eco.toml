include = ["signoff/msdd_top.limits.toml", "signoff/msdd_top.sources.toml"]
# The patched copy of the sources, which make LEVEL=msdd_top_eco eco-source writes
design = "build/eco/design.json"

# Detector views, which an early run may point elsewhere with -D
[vars]
detector_views = "build/msdd_detector/abstract"
power_mode = "func"
power_run = "test=workload"
power_from = "traffic_from_ns"
power_to = "traffic_to_ns"

[files]
synth = "build/msdd_top_eco/synth/msdd_top.v"
def = "build/msdd_top_eco/final.def"
gds = "build/msdd_top_eco/final.gds"

# Modes

# Checkers bound inside the design: the SRAM enable guard on all 20 macros, the dispatch order probe and
# the array index bounds of every engine and result unit, in every run of the main bench
[[extra_bench]]
top = "msdd_tb"
files = ["build/eco/src/tb/msdd_tb_pkg.sv", "build/eco/src/tb/msdd_macro_guard.sv", "build/eco/src/tb/msdd_detector_probe.sv", "build/eco/src/tb/msdd_index_checker.sv", "build/eco/src/tb/msdd_tb.sv"]
inc = ["build/eco/src/tb"]
plusargs = ["+test=workload +inside", "+test=uncontended +inside", "+test=doppler +inside", "+test=config +inside", "+test=framing +inside", "+test=bist +inside", "+test=bist_traffic +inside", "+test=bist_grant +inside", "+test=drop_saturation +inside", "+test=resets +inside +verilator+rand+reset+2 +verilator+seed+11", "+test=resets_commit +inside +verilator+rand+reset+2 +verilator+seed+23", "+test=resets +inside +verilator+rand+reset+2 +verilator+seed+5"]

[[mode]]
name = "func"
sdc = ["constraints/msdd_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/msdd_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msdd_top/shift.sdc"]

# Queue memories, and the instances' own
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Hardened detector
[[macro]]
name = "msdd_detector"
lef = "$detector_views/msdd_detector.lef"
gds = "build/msdd_detector/final.gds"
lib = { slow = "$detector_views/msdd_detector_slow.lib", typical = "$detector_views/msdd_detector_typ.lib", fast = "$detector_views/msdd_detector_fast.lib" }

# Raw core reset into the instances
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_det*.rst_n"]
modes = ["func", "bist"]
reason = "each instance releases rst_n through its own two-flop synchronizer, which the instance's sign-off checks"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each domain that reads them"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode passes the reset ports straight through the synchronizers, and the tester holds them inactive while shifting"

# BIST start pin
[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "asynchronous level from the test controller, synchronized into the core domain"

# Handshakes between the APB and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_req", "u_cdc.cfg_ack", "u_cdc.bist_toggle", "u_cdc.status_req", "u_cdc.status_ack"]
reason = "four-phase request and acknowledge of the configuration and status transfers, and the APB start toggle"

# Held data between the APB and core domains
[[crossing]]
scheme = "qualified"
from = ["u_cdc.committed_base", "u_cdc.committed_delta", "u_cdc.committed_forget", "u_cdc.snapshot"]
reason = "held from the request until the acknowledge, and loaded only on the synchronized request"

# Scan inputs of the instances at speed
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_det*.scan_in"]
modes = ["func", "bist"]
reason = "scan_en is held at 0, so the instances' scan flops select their functional inputs and no register samples scan_in; the chains are timed in shift"

# APB enable
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave decodes a transfer from PSEL and its own registered PREADY, which answers in the access phase, so PENABLE carries nothing it needs"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first placement"

# Power and IR: the functional workload over its sustained traffic, or with
# -D power_mode=bist -D power_run=test=bist -D power_from=bist_from_ns -D power_to=bist_to_ns
# the March on all 20 macros at once
[power]
mode = "$power_mode"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# ECO on the released top
# The edit adds the new cone of DROPPED's registers and takes out the old one, so the netlist and the logic
# change. Ports, pins, outline, every released cell's place and the clock tree must not.
[frozen]
start = "build/msdd_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_06022_", "_06023_", "_06024_", "_06025_", "_06026_", "_06027_", "_06028_", "_06029_", "_06030_", "_06031_", "_06032_", "_06033_", "_06034_", "_06035_", "_06036_", "_06037_", "_06038_", "_06039_", "_06040_", "_06041_", "_06042_", "_06043_", "_06044_", "_06045_", "_06046_", "_06047_", "_06048_", "_06049_", "_06050_", "_06051_", "_06052_", "_06053_", "_06054_", "_06055_", "_06056_", "rebuffer2676", "rebuffer2677"]
reason = "the edit removes the old cone of DROPPED's registers, which drives nothing once the registers read the new one: the 35 gates of the released synthesis (_06022_ to _06056_) and the two repair buffers on u_ingest.drops_seen[0], which fed only them"

# Goals of the ECO
# From the patched netlist's cone: 16 registers change, 52 cells come in and 35 go, with 52 new nets and 18 cone inputs.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

# Release 1.0: setup +0.759 ns and hold +0.119 ns
[[goal]]
figure = "setup_slack_ns"
min = 0.659

[[goal]]
figure = "hold_slack_ns"
min = 0.099
