# Drafthorse-MSDD detector: the sign-off settings that every detector level shares, but for the power run

# Modes

[[mode]]
name = "func"
sdc = ["constraints/msdd_detector/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/msdd_detector/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msdd_detector/shift.sdc"]

# Port budgets, derived from the top floorplan in the constraints chapter
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# South buses, from and to the bus stage beside the instance
[[timing.port]]
name = ["smp_*", "res_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# North configuration and BIST, from and to the north-west corner of the top
[[timing.port]]
name = ["cfg_*", "bist_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# North test pins, the top's 16 ns and its own route
[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Sample buffers and survivor memory
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Raw core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "raw core reset, released through the instance's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset port straight to every flop, and the tester holds it inactive while shifting"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first placement"
