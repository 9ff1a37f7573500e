# Top level check settings

# Check
export LIMITS_FILE = signoff/msdd_top.limits.toml
export UTILIZATION_MIN = 0.70
export UTILIZATION_MAX = 0.86
export MACRO_FACING = RM_IHPSG13_1P_256x32* pair
export PAIR_CHANNEL_MAX = 100
export BLOCK_CHANNEL_MAX = 40
export MACRO_REGISTER_PINS = ^A_(BIST_)?(ADDR|DIN|DOUT|MEN|WEN|REN|BM|EN|DLY)
export SCAN_ENABLE_FANOUT_MAX = 16

# Picture
export IMAGE_RESOLUTION = 2.0
