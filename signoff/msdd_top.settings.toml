# Drafthorse-MSDD top level: the sign-off settings that every top level shares, but for the power run

# Time-outs of every tool, ten times the default
# The top's mutant survivors stopped undecided at their proofs' 20 s limit, with the RAM-pin analysis still
# adding frames at 15 to 19 s, so ten times that limit was chosen. The mutant check was seen to keep its 20 s
# limit at patience 10 and 30 all the same (runs/mutants_release.rst), so only other checks' time-outs can grow.
patience = 10

# Detector views, which an early run may point elsewhere with -D
[vars]
detector_views = "build/msdd_detector/abstract"

# Modes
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
