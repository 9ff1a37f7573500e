# Netlist checks

# Flat timing reads the standard cells from the stock flow's platform, as sign-off does (revision 0.1.3), so that
# it differs from each level's sign-off only in the hierarchy. The flow and the detector's views read the kit's
# own copy (revision 0.1.4), whose wider pin capacitance ranges make it slower by about 0.1 ns on the top's
# west inputs: doc/constraints.rst gives both results.
CHECK_STD_LIB_DIR ?= $(PLATFORM_DIR)/lib
CHECK_SLOW_LIBS := $(CHECK_STD_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
CHECK_FAST_LIBS := $(CHECK_STD_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
CHECK_SETTINGS = PNR_RUN="$(PNR_RUN)" SIM_RUN="$(SIM_RUN)" \
  CHECK_SLOW_LIBS="$(CHECK_SLOW_LIBS)" CHECK_FAST_LIBS="$(CHECK_FAST_LIBS)"

.PHONY: check-scan-shift check-xprop check-bist-netlist check-flat-timing check-netlists

check-scan-shift:
	@$(CHECK_SETTINGS) checks/scan_shift.sh

check-xprop:
	@$(CHECK_SETTINGS) checks/xprop.sh

check-bist-netlist:
	@$(CHECK_SETTINGS) checks/bist_netlist.sh

check-flat-timing:
	@$(CHECK_SETTINGS) checks/flat_timing.sh

# All four, each run even when another fails
check-netlists:
	@status=0; \
	for target in check-scan-shift check-xprop check-bist-netlist check-flat-timing; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
