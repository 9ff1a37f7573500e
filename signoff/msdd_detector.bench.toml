# Drafthorse-MSDD detector: the bench, from the sources, with the top's RTL around the instance

# Checkers bound inside the design: the SRAM enable guard on all 20 macros, the dispatch order probe and the
# array index bounds of every engine and result unit, in every run of the main bench.
# The state checkers of tb/msdd_state_checker.sv stay in the top's extra bench (signoff/msdd_top.bench.toml),
# which runs the same bench on the same RTL: here the mutant runs read the detector flat and the top's RTL
# around it, so the collector's checker binds and the tracebacks' and results' cannot, and the checker's count
# of bound checkers stops the run with no mutant on.
[[extra_bench]]
top = "msdd_tb"
files = ["rtl/msdd_sync.sv", "rtl/msdd_cdc.sv", "rtl/msdd_apb.sv", "rtl/msdd_regs.sv", "rtl/msdd_ingest.sv", "rtl/msdd_queue.sv", "rtl/msdd_dispatch.sv", "rtl/msdd_bus_stage.sv", "rtl/msdd_collect.sv", "rtl/msdd_mode.sv", "rtl/msdd_top.sv", "tb/msdd_tb_pkg.sv", "tb/msdd_macro_guard.sv", "tb/msdd_detector_probe.sv", "tb/msdd_index_checker.sv", "tb/msdd_tb.sv"]
inc = ["tb"]
plusargs = ["+test=workload +inside", "+test=uncontended +inside", "+test=doppler +inside", "+test=config +inside", "+test=framing +inside", "+test=bist +inside", "+test=bist_traffic +inside", "+test=bist_grant +inside", "+test=drop_saturation +inside", "+test=access_error +inside", "+test=resets +inside +verilator+rand+reset+2 +verilator+seed+11", "+test=resets_commit +inside +verilator+rand+reset+2 +verilator+seed+23", "+test=resets +inside +verilator+rand+reset+2 +verilator+seed+5"]
