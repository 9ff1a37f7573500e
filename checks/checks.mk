# Netlist checks

CHECK_SLOW_LIBS := $(STD_SLOW_LIB) $(SRAM_SLOW_LIBS)
CHECK_FAST_LIBS := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAMS),$(PDK_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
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
