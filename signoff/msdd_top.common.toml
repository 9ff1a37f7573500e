# Drafthorse-MSDD top level: the sign-off settings that release 1.0's top and its ECO share
include = ["signoff/msdd_top.settings.toml"]

# Power workload, which a BIST-mode run sets with -D
[vars]
power_mode = "func"
power_run = "test=workload"
power_from = "traffic_from_ns"
power_to = "traffic_to_ns"

# Power and IR: the functional workload over its sustained traffic, or with
# -D power_mode=bist -D power_run=test=bist -D power_from=bist_from_ns -D power_to=bist_to_ns
# the March on all 20 macros at once
[power]
mode = "$power_mode"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
