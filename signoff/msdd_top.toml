include = ["signoff/msdd_top.limits.toml", "signoff/msdd_top.sources.toml", "signoff/msdd_top.common.toml"]
# Release 1.0's copy of the sources (flow/eco_source.mk): its RTL, bench and model are the top's.
design = "build/release_1_0/design.json"

[files]
synth = "build/msdd_top/synth/msdd_top.v"
def = "build/msdd_top/final.def"
gds = "build/msdd_top/final.gds"

# Hardened detector
[[macro]]
name = "msdd_detector"
lef = "$detector_views/msdd_detector.lef"
gds = "build/msdd_detector/final.gds"
lib = { slow = "$detector_views/msdd_detector_slow.lib", typical = "$detector_views/msdd_detector_typ.lib", fast = "$detector_views/msdd_detector_fast.lib" }

# Checkers bound inside the design: the SRAM enable guard on all 20 macros, the dispatch order probe and
# the array index bounds of every engine and result unit, in every run of the main bench
[[extra_bench]]
top = "msdd_tb"
files = ["build/release_1_0/src/tb/msdd_tb_pkg.sv", "build/release_1_0/src/tb/msdd_macro_guard.sv", "build/release_1_0/src/tb/msdd_detector_probe.sv", "build/release_1_0/src/tb/msdd_index_checker.sv", "build/release_1_0/src/tb/msdd_tb.sv"]
inc = ["build/release_1_0/src/tb"]
plusargs = ["+test=workload +inside", "+test=uncontended +inside", "+test=doppler +inside", "+test=config +inside", "+test=framing +inside", "+test=bist +inside", "+test=bist_traffic +inside", "+test=bist_grant +inside", "+test=resets +inside +verilator+rand+reset+2 +verilator+seed+11", "+test=resets_commit +inside +verilator+rand+reset+2 +verilator+seed+23", "+test=resets +inside +verilator+rand+reset+2 +verilator+seed+5"]
