# Drafthorse-MSDD detector: the bench of release 1.0, which the detector levels of releases 1.0 to 1.4 read
# from release 1.0's copy of the sources (flow/eco_source.mk)

# Checkers bound inside the design: the SRAM enable guard on all 20 macros, the dispatch order probe and
# the array index bounds of every engine and result unit, in every run of the main bench
[[extra_bench]]
top = "msdd_tb"
files = ["build/release_1_0/src/rtl/msdd_sync.sv", "build/release_1_0/src/rtl/msdd_cdc.sv", "build/release_1_0/src/rtl/msdd_apb.sv", "build/release_1_0/src/rtl/msdd_regs.sv", "build/release_1_0/src/rtl/msdd_ingest.sv", "build/release_1_0/src/rtl/msdd_queue.sv", "build/release_1_0/src/rtl/msdd_dispatch.sv", "build/release_1_0/src/rtl/msdd_bus_stage.sv", "build/release_1_0/src/rtl/msdd_collect.sv", "build/release_1_0/src/rtl/msdd_mode.sv", "build/release_1_0/src/rtl/msdd_top.sv", "build/release_1_0/src/tb/msdd_tb_pkg.sv", "build/release_1_0/src/tb/msdd_macro_guard.sv", "build/release_1_0/src/tb/msdd_detector_probe.sv", "build/release_1_0/src/tb/msdd_index_checker.sv", "build/release_1_0/src/tb/msdd_tb.sv"]
inc = ["build/release_1_0/src/tb"]
plusargs = ["+test=workload +inside", "+test=uncontended +inside", "+test=doppler +inside", "+test=config +inside", "+test=framing +inside", "+test=bist +inside", "+test=bist_traffic +inside", "+test=bist_grant +inside", "+test=resets +inside +verilator+rand+reset+2 +verilator+seed+11", "+test=resets_commit +inside +verilator+rand+reset+2 +verilator+seed+23", "+test=resets +inside +verilator+rand+reset+2 +verilator+seed+5"]
