# Drafthorse-MSDD metal ECO top as release 1.3 was signed off, with that release's bench
name = "msdd_top_metal_eco"
include = ["signoff/msdd_top.limits.toml", "signoff/msdd_top.sources.toml", "signoff/msdd_top.common.toml", "signoff/msdd_top.release_1_3_bench.toml", "signoff/msdd_top_metal_eco.layout.toml"]
# The copy of the sources with both patches of eco/, which make LEVEL=msdd_top_metal_eco eco-source writes
design = "build/eco_1_3/design.json"
