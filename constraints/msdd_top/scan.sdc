# Scan ports at speed

# Drop setup from scan_in while scan_en is held at 0
# Every scan flop then selects its functional input, so scan_in reaches no register.
set_false_path -setup -from [get_ports {scan_in[*]}]
# Drop setup to scan_out while scan_en is held at 0
# The tester samples scan_out only while shifting at 40 ns, which the shift mode times.
set_false_path -setup -to [get_ports {scan_out[*]}]
