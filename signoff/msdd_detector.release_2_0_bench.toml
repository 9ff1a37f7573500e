# Drafthorse-MSDD detector: the bench of release 2.0, with the top's RTL around the instance, which release
# 2.0's detector levels read from release 2.0's copy of the sources (flow/eco_source.mk)

# Checkers bound inside the design: the SRAM enable guard on all 20 macros, the dispatch order probe and the
# array index bounds of every engine and result unit, in every run of the main bench.
# The state checkers of tb/msdd_state_checker.sv stay in the top's extra bench (signoff/msdd_top.release_2_0_bench.toml),
# which runs the same bench on the same RTL: here the mutant runs read the detector flat and the top's RTL
# around it, so the collector's checker binds and the tracebacks' and results' cannot, and the checker's count
# of bound checkers stops the run with no mutant on.
[[extra_bench]]
top = "msdd_tb"
files = ["build/release_2_0/src/rtl/msdd_sync.sv", "build/release_2_0/src/rtl/msdd_cdc.sv", "build/release_2_0/src/rtl/msdd_apb.sv", "build/release_2_0/src/rtl/msdd_regs.sv", "build/release_2_0/src/rtl/msdd_ingest.sv", "build/release_2_0/src/rtl/msdd_queue.sv", "build/release_2_0/src/rtl/msdd_dispatch.sv", "build/release_2_0/src/rtl/msdd_bus_stage.sv", "build/release_2_0/src/rtl/msdd_collect.sv", "build/release_2_0/src/rtl/msdd_mode.sv", "build/release_2_0/src/rtl/msdd_top.sv", "build/release_2_0/src/tb/msdd_tb_pkg.sv", "build/release_2_0/src/tb/msdd_macro_guard.sv", "build/release_2_0/src/tb/msdd_detector_probe.sv", "build/release_2_0/src/tb/msdd_index_checker.sv", "build/release_2_0/src/tb/msdd_tb.sv"]
inc = ["build/release_2_0/src/tb"]
plusargs = ["+test=workload +inside", "+test=uncontended +inside", "+test=doppler +inside", "+test=config +inside", "+test=framing +inside", "+test=bist +inside", "+test=bist_traffic +inside", "+test=bist_grant +inside", "+test=drop_saturation +inside", "+test=access_error +inside", "+test=resets +inside +verilator+rand+reset+2 +verilator+seed+11", "+test=resets_commit +inside +verilator+rand+reset+2 +verilator+seed+23", "+test=resets +inside +verilator+rand+reset+2 +verilator+seed+5"]
