# Release 2.2's top settings, before its spare cells

# Release 2.1's settings, clock gates, outline and pins, over the mended reset crossings
include flow/msdd_top_r21_base/config.mk


# Repair
# With release 2.1's settings the repairs stopped 0.46 ns short on the detectors' BIST done into the mode unit's
# hold register, a path of 4 ns of buffered wire across the row of instances, because each further step cost more
# cell area than their price of timing allowed. The top's rows hold 4.7 times the cells' area free, so its repairs
# price one percent of the period at 20 percent of cell area.
export REPAIR_PERIOD_WEIGHT = 20

# ECO
# The extraction of the routed layout read the slow corner 0.23 ns worse than the global routes did, on the west
# inputs into a queue slot's write address registers (+0.213 to -0.017 ns), and sign-off reads the top about
# 0.1 ns worse again, so the stage brings setup back to the flow's setup margin.
export ECO_SETUP_MARGIN = 0.2

# Raw reset
# Flat timing read the raw rst_n into u_det3's reset synchronizer 0.04 ns short of its 6.0 ns bound on Liberty
# 0.1.3 (0.08 ns on 0.1.4): the instance spends about 1.1 ns from its pin to the synchronizer, which the top's
# bound to the pin leaves out. The top's part is repaired to 1.5 ns inside the bound.
export INSTANCE_RESET_MARGIN = 1.5

# Scan inputs
# Flat timing on the sign-off extraction read the hold of scan_in[44] into u_det3's first scan flop at -0.022 ns
# on Liberty 0.1.4 and +0.078 ns on 0.1.3, because 0.1.4 reads the short path about 0.1 ns faster than the
# instance's timing model, which 0.1.3 writes. The core scan inputs are repaired to a hold budget 0.1 ns tighter.
export SCAN_INPUT_HOLD_MARGIN = 0.1
