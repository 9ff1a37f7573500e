# Netlist checks

# The scripts judge the release's top and detector, which they read as TOP_LEVEL and CHECK_DETECTOR. Every top
# keeps the module name msdd_top and every detector msdd_detector, so only their folders differ.

# Flat timing reads the standard cells that sign-off and the flow read, the stock flow's platform copy (Liberty
# revision 0.1.3). check-flat-timing-kit repeats it on the kit's own copy (revision 0.1.4), whose wider pin
# capacitance ranges move the top's port paths by up to 0.07 ns: doc/constraints.rst gives both results.
CHECK_STD_LIB_DIR ?= $(STD_LIB_DIR)
KIT_STD_LIB_DIR := $(PDK_REF)/sg13g2_stdcell/lib
CHECK_SLOW_LIBS := $(CHECK_STD_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
CHECK_FAST_LIBS := $(CHECK_STD_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
CHECK_SETTINGS = PNR_RUN="$(PNR_RUN)" SIM_RUN="$(SIM_RUN)" \
  CHECK_SLOW_LIBS="$(CHECK_SLOW_LIBS)" CHECK_FAST_LIBS="$(CHECK_FAST_LIBS)"

.PHONY: check-scan-shift check-xprop check-bist-netlist check-flat-timing check-flat-timing-kit check-netlists check-ir-bist \
  check-ir-bist-selftest check-antenna-strict check-antenna-strict-selftest

check-scan-shift:
	@$(CHECK_SETTINGS) checks/scan_shift.sh

check-xprop:
	@$(CHECK_SETTINGS) checks/xprop.sh

check-bist-netlist:
	@$(CHECK_SETTINGS) checks/bist_netlist.sh

check-flat-timing:
	@$(CHECK_SETTINGS) checks/flat_timing.sh

check-flat-timing-kit:
	@$(MAKE) --no-print-directory check-flat-timing CHECK_STD_LIB_DIR=$(KIT_STD_LIB_DIR) FLAT_WORK=build/checks/flat_timing_kit

# Static IR drop of both levels with the BIST March on all 20 macros, by the sign-off command's power and ir checks
check-ir-bist:
	@THREADS=$(THREADS) checks/ir_bist.sh

# It must fail when the power window names a figure that the bench does not print.
# The failure must come from the window, not from some other fault.
check-ir-bist-selftest:
	@mkdir -p build/checks; \
	if IR_BIST_DIR=build/checks/ir_bist_bad BIST_FROM=no_such_figure THREADS=$(THREADS) checks/ir_bist.sh \
	  > build/checks/ir_bist_selftest.log 2>&1; then \
	  cat build/checks/ir_bist_selftest.log; echo "ir_bist self-test: passed on a window that does not exist"; exit 1; \
	elif ! grep -q "power: error\|power error" build/checks/ir_bist_selftest.log || \
	     ! grep -q "from_ns" build/checks/ir_bist_selftest.log; then \
	  cat build/checks/ir_bist_selftest.log; echo "ir_bist self-test: failed, but not on the window"; exit 1; \
	else echo "ir_bist self-test: failed on the window, as it must"; fi

# Antenna rules on the release's merged top GDS, with a diode counted only from the layer that joins it (540 s on the routed top)
check-antenna-strict:
	@checks/antenna_strict.sh build/$(RELEASE_TOP)/final.gds msdd_top

# It must fail on one gate under a large Metal1 plate with no diffusion on its net.
# Every layer from Metal1 to TopMetal2 must carry the marker.
check-antenna-strict-selftest:
	@mkdir -p build/checks; \
	if ANTENNA_DIR=build/checks/antenna_self SELFTEST=1 checks/antenna_strict.sh > build/checks/antenna_selftest.log 2>&1; then \
	  cat build/checks/antenna_selftest.log; echo "antenna self-test: passed on an unprotected gate"; exit 1; \
	elif [ "$$(grep -cE "^antenna: Ant.b_(Metal[1-5]|TopMetal[12]): [1-9]" build/checks/antenna_selftest.log)" != 7 ]; then \
	  cat build/checks/antenna_selftest.log; echo "antenna self-test: failed, but not on every layer of the gate's net"; exit 1; \
	else echo "antenna self-test: failed on every layer of the gate's net, as it must"; fi

# All five, each run even when another fails
check-netlists:
	@status=0; \
	for target in check-scan-shift check-xprop check-bist-netlist check-flat-timing check-flat-timing-kit; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Supply feed points of the top, for the sign-off command's IR check
# The committed file of the release's outline must match the routed top's TopMetal2 stripes. Releases 1.0 to 1.4
# keep release 1.0's grid and share signoff/msdd_top.sources.toml; release 2.0's taller top has its own list.
.PHONY: power-sources check-power-sources check-power-sources-selftest
POWER_DEF ?= build/$(RELEASE_TOP)/final.def

power-sources:
	python3 flow/power_sources.py build/$(RELEASE_TOP)/final.def $(RELEASE_POWER_SOURCES)

check-power-sources:
	@mkdir -p build/checks
	@echo "power sources: $(POWER_DEF) against $(RELEASE_POWER_SOURCES)"
	@python3 flow/power_sources.py $(POWER_DEF) build/checks/$(notdir $(RELEASE_POWER_SOURCES)) && \
	if cmp -s build/checks/$(notdir $(RELEASE_POWER_SOURCES)) $(RELEASE_POWER_SOURCES); then \
	  echo "POWER SOURCES PASS"; \
	else \
	  diff $(RELEASE_POWER_SOURCES) build/checks/$(notdir $(RELEASE_POWER_SOURCES)) | head -10; \
	  echo "POWER SOURCES FAIL: $(RELEASE_POWER_SOURCES) differs from $(POWER_DEF), run make power-sources"; exit 1; \
	fi

# It must fail on a routed top that has lost one VDD stripe, with one stripe fewer than the committed list holds.
check-power-sources-selftest:
	@mkdir -p build/checks
	@test -f build/$(RELEASE_TOP)/final.def || { echo "power sources self-test: no build/$(RELEASE_TOP)/final.def"; exit 1; }
	@awk '/TopMetal2 5000 \+ SHAPE STRIPE/ && !done && net == "VDD" { done = 1; next } /^ *- VDD/ { net = "VDD" } { print }' \
	  build/$(RELEASE_TOP)/final.def > build/checks/power_sources_bad.def
	@stripes=$$(awk '/^sources.VDD/ { on = 1; next } /^\]/ { on = 0 } on && /TopMetal2/ { n++ } END { print n / 2 - 1 }' \
	  $(RELEASE_POWER_SOURCES)); \
	if $(MAKE) --no-print-directory check-power-sources POWER_DEF=build/checks/power_sources_bad.def \
	  > build/checks/power_sources_selftest.log 2>&1; then \
	  cat build/checks/power_sources_selftest.log; echo "power sources self-test: passed on a missing stripe"; exit 1; \
	elif ! grep -q "VDD, $$stripes stripes" build/checks/power_sources_selftest.log; then \
	  cat build/checks/power_sources_selftest.log; echo "power sources self-test: failed, but not on the missing stripe ($$stripes VDD stripes expected)"; exit 1; \
	else echo "power sources self-test: failed on the missing stripe, as it must"; fi
