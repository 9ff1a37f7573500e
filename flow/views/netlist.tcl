# Netlists of the routed level

read_db $::env(INPUT_DB)

# Write the netlist without and with supply pins
write_verilog $::env(PLAIN_NETLIST)
write_verilog -include_pwr_gnd $::env(SUPPLY_NETLIST)
