# Drafthorse-MSDD detector: the idle power run
include = ["signoff/msdd_detector.settings.toml"]

# Power with no burst in flight
# The BIST run's span between its first session and its second: the block holds the configuration from reset,
# every queue and buffer is empty, and only the clock runs (about 768 cycles, doc/integration.rst).
[power]
mode = "func"
workload = "test=bist"
from_ns = 35500
to_ns = 40500
