include = ["signoff/msdd_top.limits.toml", "signoff/msdd_top.sources.toml", "signoff/msdd_top.common.toml", "signoff/msdd_top.release_1_3_1_bench.toml", "signoff/msdd_top_metal_eco.layout.toml"]
# The copy of the sources with the three patches of eco/, which make RELEASE=1.3.1 release-source writes.
# The layout and its RTL are release 1.3's. Only the bench, the model and the interface document differ.
design = "build/eco_1_3_1/design.json"
