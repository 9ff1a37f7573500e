# Reset crossings of the APB and core clocks (checks/reset_crossing.sh)

RESET_CROSSING_WORK ?= build/reset_crossing
RELEASE_2_1_CDC ?= build/release_2_1/src/rtl/msdd_cdc.sv

.PHONY: check-reset-crossing-proof check-reset-crossing-proof-selftest

# Whole sets at the core, the BIST hold with its state and whole COMMIT writes, by k-induction, with covers
check-reset-crossing-proof:
	@RESET_CROSSING_WORK=$(RESET_CROSSING_WORK) checks/reset_crossing.sh

# The same harness on release 2.1's crossing, which must fail each of the three properties with a trace
check-reset-crossing-proof-selftest:
	@$(MAKE) --no-print-directory LEVEL=msdd_top_r21 source-copy
	@RESET_CROSSING_WORK=$(RESET_CROSSING_WORK) RELEASE_2_1_CDC=$(RELEASE_2_1_CDC) SPOIL=1 checks/reset_crossing.sh
