# Detector check settings

# Picture
export IMAGE_RESOLUTION = 1.0

# Check
export LIMITS_FILE = signoff/msdd_detector.limits.toml
export UTILIZATION_MIN = 0.55
export UTILIZATION_MAX = 0.72
export MACRO_FACING = RM_IHPSG13_1P_256x32* pair RM_IHPSG13_1P_256x16* top
export PAIR_CHANNEL_MAX = 80
export BLOCK_CHANNEL_MAX = 40
export MACRO_REGISTER_PINS = ^A_(BIST_)?(ADDR|DIN|DOUT|MEN|WEN|REN|BM|EN|DLY)
export SCAN_ENABLE_FANOUT_MAX = 16
