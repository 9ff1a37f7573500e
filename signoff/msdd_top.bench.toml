# Drafthorse-MSDD top level: the bench, from the sources, which release 2.1's top and detector read

# Checkers bound inside the design: the SRAM enable guard on all 20 macros, the dispatch order probe, the
# array index bounds of every engine and result unit, and the hold, request and result bit checkers of release
# 1.3.1's mutant survivors, in every run of the main bench
[[extra_bench]]
top = "msdd_tb"
files = ["tb/msdd_tb_pkg.sv", "tb/msdd_macro_guard.sv", "tb/msdd_detector_probe.sv", "tb/msdd_index_checker.sv", "tb/msdd_state_checker.sv", "tb/msdd_tb.sv"]
inc = ["tb"]
plusargs = ["+test=workload +inside", "+test=uncontended +inside", "+test=doppler +inside", "+test=config +inside", "+test=framing +inside", "+test=bist +inside", "+test=bist_traffic +inside", "+test=bist_grant +inside", "+test=drop_saturation +inside", "+test=access_error +inside", "+test=resets +inside +verilator+rand+reset+2 +verilator+seed+11", "+test=resets_commit +inside +verilator+rand+reset+2 +verilator+seed+23", "+test=resets +inside +verilator+rand+reset+2 +verilator+seed+5"]
