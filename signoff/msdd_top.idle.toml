# Drafthorse-MSDD top level: the idle power run
include = ["signoff/msdd_top.settings.toml"]

# Power with no burst in flight, over the same span of the same run as the detector's idle run, whose figure the
# top counts for each instance (detector_report)
[power]
mode = "func"
workload = "test=bist"
from_ns = 35500
to_ns = 40500
