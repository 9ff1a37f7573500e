# Sign-off of the detector and the top

SIGNOFF ?= signoff
SIGNOFF_ARGS ?=
# The flow's results repeat at a fixed thread count, and its stamps hold THREADS, so only the sign-off runs take more.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_STEP_DIR := build/signoff_steps
SIGNOFF_SUMMARY := build/signoff_summary.txt
TM2_WORK := build/tm2_work

.PHONY: signoff signoff-help check-tm2-spacing check-tm2-spacing-selftest check-signoff-summary-selftest check-spares-both

# Spare reach and area of the release's detector and top, each run even when the other fails
check-spares-both:
	@if [ -z "$(RELEASE_SPARE_LEVELS)" ]; then echo "check-spares-both: release $(RELEASE) has no spare cells"; exit 1; fi; \
	status=0; \
	for level in $(RELEASE_DETECTOR) $(RELEASE_TOP); do \
	  $(MAKE) --no-print-directory LEVEL=$$level check-spares || status=1; \
	done; \
	exit $$status

signoff-help:
	@echo "Sign-off targets:"
	@echo "  signoff    the levels of RELEASE from RTL to GDS, the sign-off runs of its detector and top, then every"
	@echo "             project check, with a summary in $(SIGNOFF_SUMMARY); SIGNOFF_STEPS picks a subset of:"
	@echo "             $(SIGNOFF_STEP_LIST)"
	@echo "             and SIGNOFF_ARGS is added to both sign-off runs (for example --record)"
	@echo "  RELEASE    the release that is signed off, checked and handed off, now $(RELEASE) (default $(lastword $(RELEASES))):"
	@printf '             %s  top %s with detector %s\n' $(foreach release,$(RELEASES),$(release) $(release.$(release).top) $(release.$(release).detector))
	@echo "  signoff-settings  the release, its detector, top and levels, as the summary reads them"
	@echo "  check-tm2-spacing  TopMetal2 wide-line spacing on the GDS of both levels"
	@echo "  check-tm2-spacing-selftest  the TopMetal2 check on a planted pair, which must fail"
	@echo "  check-signoff-summary-selftest  the summary's judge of a sign-off run on true passes and bad inputs"
	@echo "Runs use THREADS=$(THREADS) threads."

# TopMetal2 wide-line spacing
check-tm2-spacing:
	@TM2_DIR=$(TM2_WORK) checks/tm2_spacing.sh

# It must fail on the planted pair alone, and on a missing GDS and an empty TopMetal2 layer.
check-tm2-spacing-selftest:
	@mkdir -p $(TM2_WORK); \
	log=$(TM2_WORK)/selftest.log; \
	if SELFTEST=1 TM2_DIR=$(TM2_WORK) checks/tm2_spacing.sh > $$log 2>&1; then \
	  cat $$log; echo "tm2 self-test: passed on the planted pair"; exit 1; \
	fi; \
	grep "^tm2: tm2_planted: violation" $$log; \
	if [ "$$(grep -c "^tm2: tm2_planted: violation [0-9]" $$log)" != 1 ] || ! grep -q "^tm2: tm2_planted: violations: 1," $$log || \
	   ! grep -qF "violation 1: space 4.000 um over a run of 60.000 um, gap (0.000, 6.000) to (60.000, 10.000)" $$log; then \
	  cat $$log; echo "tm2 self-test: failed, but not on exactly the planted pair"; exit 1; \
	fi; \
	for bad in "missing.gds missing:no GDS at" "tm2_empty.gds tm2_empty:no TopMetal2 shapes on 134/0, so the check cannot run"; do \
	  set -- $${bad%%:*}; \
	  if TM2_DIR=$(TM2_WORK) checks/tm2_spacing.sh $(TM2_WORK)/selftest/$$1 $$2 > $$log.$$2 2>&1 || \
	     ! grep -qF "$${bad#*:}" $$log.$$2; then \
	    cat $$log.$$2; echo "tm2 self-test: $$1 did not fail as it should"; exit 1; \
	  fi; \
	  grep "^tm2: " $$log.$$2 | tail -n 1; \
	done; \
	echo "tm2 self-test: failed on exactly the planted pair, a missing GDS and an empty layer, as it must"

# The summary must pass the true sign-off passes alone, and fail a FAIL verdict, a PASS line over a failed report,
# another level's verdict, a log cut off before its verdict, a missing report and settings that name no top.
check-signoff-summary-selftest:
	@checks/signoff_summary_selftest.sh

# Steps of the sign-off, in order
# One flow step for each level of the release, in build order, so every top runs the flows below it.
SIGNOFF_FLOW_STEPS := $(addprefix flow-,$(RELEASE_LEVELS))
SIGNOFF_STEP_LIST := $(strip $(SIGNOFF_FLOW_STEPS) signoff-detector signoff-top $(if $(RELEASE_SPARE_LEVELS),spare-check) \
  scan-shift xprop bist-netlist flat flat-kit ir-bist $(if $(release.$(RELEASE).power_windows),power) power-sources antenna tm2 \
  layout-checks-detector layout-checks-top views)
SIGNOFF_STEPS ?= $(SIGNOFF_STEP_LIST)
SIGNOFF_MAKE = $(MAKE) --no-print-directory THREADS=$(THREADS) RELEASE=$(RELEASE)

# Every level that a release holds has a flow step, its intermediate levels too.
ALL_LEVELS := $(sort $(foreach release,$(RELEASES),$(release.$(release).levels)))
$(foreach level,$(ALL_LEVELS),$(eval step.flow-$(level) = $$(SIGNOFF_MAKE) LEVEL=$(level) all))
# The top's flow also writes the release's copy of the sources, which the top's sign-off reads
step.flow-$(RELEASE_TOP) += release-source
step.signoff-detector = $(SIGNOFF) run $(RELEASE_DETECTOR_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
step.signoff-top = $(SIGNOFF) run $(RELEASE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
step.spare-check = $(if $(RELEASE_SPARE_LEVELS),$(SIGNOFF_MAKE) -k check-spares-both)
step.scan-shift = $(SIGNOFF_MAKE) check-scan-shift
step.xprop = $(SIGNOFF_MAKE) check-xprop
step.bist-netlist = $(SIGNOFF_MAKE) check-bist-netlist
step.flat = $(SIGNOFF_MAKE) check-flat-timing
step.flat-kit = $(SIGNOFF_MAKE) check-flat-timing-kit
step.ir-bist = $(SIGNOFF_MAKE) check-ir-bist
step.power = $(SIGNOFF_MAKE) power check-power-idle
step.power-sources = $(SIGNOFF_MAKE) check-power-sources
step.antenna = $(SIGNOFF_MAKE) check-antenna-strict
step.tm2 = $(SIGNOFF_MAKE) check-tm2-spacing
step.layout-checks-detector = $(SIGNOFF_MAKE) -k LEVEL=$(RELEASE_DETECTOR) check route-check
step.layout-checks-top = $(SIGNOFF_MAKE) -k LEVEL=$(RELEASE_TOP) check route-check
step.views = $(SIGNOFF_MAKE) views

# Steps that must have passed first, when they ran
# Each flow needs the flows of the levels it is built from, and the checks need the release's detector and top.
# A spare top's sign-off reads the spare detector's whole run.
BOTH_FLOWS := flow-$(RELEASE_DETECTOR) flow-$(RELEASE_TOP)
$(foreach level,$(ALL_LEVELS),$(eval needs.flow-$(level) := $(addprefix flow-,$(level.$(level).from))))
needs.signoff-detector := flow-$(RELEASE_DETECTOR)
needs.signoff-top := flow-$(RELEASE_TOP) $(if $(RELEASE_SPARE_LEVELS),signoff-detector)
needs.spare-check := $(BOTH_FLOWS)
needs.layout-checks-detector := flow-$(RELEASE_DETECTOR)
needs.layout-checks-top := flow-$(RELEASE_TOP)
needs.views := signoff-detector signoff-top
$(foreach step,scan-shift xprop bist-netlist flat flat-kit ir-bist power power-sources antenna tm2,$(eval needs.$(step) := $(BOTH_FLOWS)))

# Release's own copy of the sources
# A release that brings no level of its own, such as a new bench on released layouts, has a copy that no flow
# writes.
# A release may read another release's copy (source_from), which that release's top writes.
SOURCE_FROM := $(or $(release.$(RELEASE).source_from),$(RELEASE))
SOURCE_FROM_TOP := $(release.$(SOURCE_FROM).top)
RELEASE_SOURCE_LEVEL := $(if $(filter-out $(release.$(call level_release,$(SOURCE_FROM_TOP)).source),$(release.$(SOURCE_FROM).source)),$(SOURCE_FROM_TOP))

.PHONY: release-source
# Writers wait on a lock (flow/eco_source.mk), since CI's lanes may ask for one copy at once.
# Release 1.0's copy, which every release between 1.0 and 2.0 starts from, is written first, and release 2.0's
# copy, which it starts from, with it.
release-source:
	@$(if $(release.$(SOURCE_FROM).source),$(MAKE) --no-print-directory LEVEL=$(release.1.0.top) source-copy,true)
	@$(if $(RELEASE_SOURCE_LEVEL),$(MAKE) --no-print-directory LEVEL=$(RELEASE_SOURCE_LEVEL) SOURCE_RELEASE=$(SOURCE_FROM) source-copy,true)

# Release that the summary judges
SIGNOFF_SETTINGS = "release=$(RELEASE)" "top_level=$(RELEASE_TOP)" "detector=$(RELEASE_DETECTOR)" \
  "levels=$(RELEASE_LEVELS)" "spare_levels=$(RELEASE_SPARE_LEVELS)"

.PHONY: signoff-settings
signoff-settings:
	@printf '%s\n' $(SIGNOFF_SETTINGS)

# Run one step into its own folder, or write down why it did not run
# Each step is one recipe line that always succeeds, so every step runs and the summary alone sets the exit status.
define signoff_step
	@dir=$(SIGNOFF_STEP_DIR)/$(1); mkdir -p $$dir; echo '$(1)' >> $(SIGNOFF_STEP_DIR)/order; \
	command='$(strip $(step.$(1)))'; echo "$$command" > $$dir/command; \
	blocked=""; \
	for need in $(needs.$(1)); do \
	  if [ -f $(SIGNOFF_STEP_DIR)/$$need/not_run ] || \
	     { [ -f $(SIGNOFF_STEP_DIR)/$$need/exit ] && [ "$$(cat $(SIGNOFF_STEP_DIR)/$$need/exit)" != 0 ]; }; then \
	    blocked="$$blocked $$need"; \
	  fi; \
	done; \
	if [ -n "$$blocked" ]; then \
	  echo "$$blocked" > $$dir/not_run; \
	  echo "== signoff $(1): not run, since$$blocked did not pass"; \
	elif [ -z "$$command" ]; then \
	  echo "make signoff: no step named '$(1)', the steps are $(SIGNOFF_STEP_LIST)" | tee $$dir/log; \
	  echo 127 > $$dir/exit; echo 0 > $$dir/seconds; \
	else \
	  echo "== signoff $(1) ($(THREADS) threads, log in $$dir/log, started $$(date +%H:%M:%S))"; \
	  date +%s > $$dir/start; \
	  $$command > $$dir/log 2>&1 < /dev/null; \
	  echo $$? > $$dir/exit; \
	  echo $$(( $$(date +%s) - $$(cat $$dir/start) )) > $$dir/seconds; \
	  tail -n 1 $$dir/log | cut -c 1-160 | sed 's/^/   /'; \
	  echo "== signoff $(1): exit $$(cat $$dir/exit) after $$(cat $$dir/seconds) s"; \
	fi

endef

# Sign-off from a clean checkout
# The build folder may be missing or, as a link, point at a folder that is gone, so its target is made first.
signoff:
	@mkdir -p "$$(readlink -m build)"
	@rm -rf $(SIGNOFF_STEP_DIR); mkdir -p $(SIGNOFF_STEP_DIR)
	@printf '%s\n' "threads=$(THREADS)" $(SIGNOFF_SETTINGS) "steps=$(strip $(SIGNOFF_STEPS))" \
	  "all_steps=$(SIGNOFF_STEP_LIST)" "signoff_args=$(strip $(SIGNOFF_ARGS))" > $(SIGNOFF_STEP_DIR)/settings
	@echo "== signoff: release $(RELEASE), $(RELEASE_TOP) with $(RELEASE_DETECTOR), steps $(strip $(SIGNOFF_STEPS)), $(THREADS) threads"
	$(foreach step,$(SIGNOFF_STEPS),$(call signoff_step,$(step)))
	@python3 checks/signoff_summary.py $(SIGNOFF_STEP_DIR) $(SIGNOFF_SUMMARY)
