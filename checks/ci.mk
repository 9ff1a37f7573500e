# Continuous integration checks

SIGNOFF := signoff
CI_DIR := build/ci
# Every level of releases 1.0 to 1.4, which release 1.4 holds in build order, then those of releases 2.0 to 2.2
CI_LEVELS := $(release.1.4.levels) $(release.2.0.levels) $(release.2.1.levels) \
  $(filter-out $(release.2.1.levels),$(release.2.2.levels))
CI_EARLY_LEVELS := $(release.1.0.levels)
# The lean top's netlist is the metal ECO top's, byte for byte, so that level's proof covers it.
CI_EQUIV_LEVELS := $(filter-out msdd_top_lean,$(CI_LEVELS))
# The spare stage changes no function, so the configurations of the levels it was built on cover the spare levels.
# The function checks of release 2.2's detector and top run in parts below. Release 1.0's detector and top,
# release 1.1's ECO, release 1.3.1's bench and the detectors and tops of releases 2.0 and 2.1 are left to make
# signoff with RELEASE set: their sources are copies of earlier releases, and with their checks CI would take more
# than its 30 minutes (checks/ci.rst).
FUNCTION_LEVELS := $(filter-out msdd_detector_spares msdd_top_spares msdd_detector_lean_base msdd_detector_lean \
  msdd_top_lean msdd_detector_r2_base msdd_top_r2_base msdd_detector_r21_base msdd_top_r21_base msdd_top_r22_base, \
  $(CI_LEVELS))
CI_FUNCTION_LEVELS := $(filter-out msdd_top_eco,$(FUNCTION_LEVELS))

# Lanes
# The lanes run side by side, each on its share of THREADS, and each runs its steps one after another. Only the
# layout lane calls the flow's targets, so two makes never judge the stamps of one level at once.
CI_LANES := layout detector top sources
ifndef CI_LANE_THREADS
CI_LANE_THREADS := $(shell echo $$(( ($(THREADS) + $(words $(CI_LANES)) - 1) / $(words $(CI_LANES)) )))
endif
# Release 2.2's levels come first: their pins come from release 2.0's layouts, which they build on the way, and the
# top lane's BIST-mode IR check waits for them. Release 2.1's top follows.
ci.lane.layout := flow-detector-r21-base flow-detector-r21 flow-top-r22-base flow-top-r22 flow-top-r21-base \
  flow-top-r21 flow-detector-r2-base flow-detector-r2 flow-top-r2-base flow-top-r2 flow-detector flow-top flow-eco \
  flow-detector-spares flow-top-spares flow-metal-eco flow-detector-lean flow-top-lean ci-equiv ci-early check-netlists \
  check-power-sources check-power-sources-selftest check-tm2-spacing check-ir-bist-selftest
ci.lane.detector := ci-detector-mutants check-index-proof check-index-proof-selftest check-unit-equiv \
  check-unit-equiv-selftest check-power-idle-selftest check-bist-hold-proof check-bist-hold-proof-selftest \
  check-burst-desc-proof check-burst-desc-proof-selftest check-reset-crossing-proof \
  check-reset-crossing-proof-selftest
ci.lane.top := ci-top-coverage check-ir-bist
ci.lane.sources := ci-model ci-unit release-1.0-check-selftest release-2.0-check-selftest release-2.1-check-selftest \
  check-signoff-summary-selftest check-antenna-strict-selftest check-tm2-spacing-selftest check-index-selftest \
  ci-top-mutants
CI_STEPS := $(foreach lane,$(CI_LANES),$(ci.lane.$(lane)))

# Flows, and the make arguments of each step that is not a target of its own name
ci.make.flow-detector := -k LEVEL=msdd_detector all check-selftest route-check-selftest
ci.make.flow-top := -k LEVEL=msdd_top all check-selftest route-check-selftest
ci.make.flow-eco := -k LEVEL=msdd_top_eco all route-check-selftest eco-cone-selftest
ci.make.flow-detector-spares := -k LEVEL=msdd_detector_spares all route-check-selftest check-spares check-spares-selftest
ci.make.flow-top-spares := -k LEVEL=msdd_top_spares all route-check-selftest check-spares check-spares-selftest
ci.make.flow-metal-eco := -k LEVEL=msdd_top_metal_eco all route-check-selftest check-spares release-source
ci.make.flow-detector-lean := -k LEVEL=msdd_detector_lean all route-check-selftest check-spares check-spares-selftest \
  check-abstract check-abstract-selftest check-utilization-selftest area-table
ci.make.flow-top-lean := -k LEVEL=msdd_top_lean all check-spares
ci.make.flow-detector-r2-base := -k LEVEL=msdd_detector_r2_base all check-selftest route-check-selftest
ci.make.flow-detector-r2 := -k LEVEL=msdd_detector_r2 all route-check-selftest check-spares check-spares-selftest \
  area-table
ci.make.flow-top-r2-base := -k LEVEL=msdd_top_r2_base all check-selftest route-check-selftest
ci.make.flow-top-r2 := -k LEVEL=msdd_top_r2 all route-check-selftest check-spares check-spares-selftest
ci.make.flow-detector-r21-base := -k LEVEL=msdd_detector_r21_base all check-selftest route-check-selftest
ci.make.flow-detector-r21 := -k LEVEL=msdd_detector_r21 all route-check-selftest check-spares check-spares-selftest \
  area-table
ci.make.flow-top-r21-base := -k LEVEL=msdd_top_r21_base all check-selftest route-check-selftest
ci.make.flow-top-r21 := -k LEVEL=msdd_top_r21 all route-check-selftest check-spares check-spares-selftest
ci.make.flow-top-r22-base := -k LEVEL=msdd_top_r22_base all check-selftest route-check-selftest
ci.make.flow-top-r22 := -k LEVEL=msdd_top_r22 all route-check-selftest check-spares check-spares-selftest

# Order the steps of each lane
ci_chain = $(if $(word 2,$(1)),$(eval ci.after.$(word 2,$(1)) += $(word 1,$(1)))$(call ci_chain,$(wordlist 2,$(words $(1)),$(1))))
$(foreach lane,$(CI_LANES),$(call ci_chain,$(ci.lane.$(lane))))
# The BIST-mode IR check reads release 2.2's routed detector and top, which the layout lane builds first.
ci.after.check-ir-bist += flow-top-r22

# Rule of each step
define ci_step_rule
ci-step-$(1): $(addprefix ci-step-,$(ci.after.$(1)))
	@CI_DIR=$(CI_DIR) checks/ci_step.sh $(1) $(CI_LANE_THREADS) \
	  $$(MAKE) -j1 --no-print-directory THREADS=$(CI_LANE_THREADS) $(or $(ci.make.$(1)),$(1))
endef
$(foreach step,$(CI_STEPS),$(eval $(call ci_step_rule,$(step))))

.PHONY: ci-checks ci-model ci-unit ci-function early ci-early ci-equiv $(addprefix ci-step-,$(CI_STEPS))

# Run the lanes, then judge every step
# make runs each lane even after a failure, and a step without a status did not run, which fails CI.
ci-checks:
	@mkdir -p $(CI_DIR); rm -rf $(CI_DIR)/status $(CI_DIR)/logs
	@echo "== ci: $(words $(CI_STEPS)) steps in $(words $(CI_LANES)) lanes ($(CI_LANES)), $(CI_LANE_THREADS) threads a lane"
	@start=$$(date +%s); \
	$(MAKE) -k -j $(words $(CI_LANES)) --no-print-directory $(addprefix ci-step-,$(CI_STEPS)); \
	status=$$?; failed=""; \
	for step in $(CI_STEPS); do \
	  code=$$(cat $(CI_DIR)/status/$$step 2>/dev/null); \
	  if [ -z "$$code" ]; then echo "== ci $$step did not run"; failed="$$failed $$step"; \
	  elif [ "$$code" != 0 ]; then failed="$$failed $$step"; fi; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || [ -n "$$failed" ]; then \
	  echo "== ci failed in $$seconds s:$${failed:- the lanes stopped}" | tee -a $(CI_DIR)/times.txt; exit 1; \
	fi; \
	echo "== ci passed in $$seconds s, $(words $(CI_STEPS)) steps" | tee -a $(CI_DIR)/times.txt

# Model
ci-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# Unit benches
# The detector bench runs the vectors of its documented single-engine run, with a BIST session after burst 30.
DETECTOR_UNIT := $(CI_DIR)/unit/detector

ci-unit:
	@status=0; \
	BUILD_DIR=$(CI_DIR)/unit/top THREADS=$(THREADS) tests/unit/top/run.sh || status=1; \
	BUILD_DIR=$(CI_DIR)/unit/bist tb/bist/run.sh || status=1; \
	$(MAKE) --no-print-directory ci-unit-detector || status=1; \
	exit $$status

.PHONY: ci-unit-detector
ci-unit-detector:
	@mkdir -p $(DETECTOR_UNIT)
	python3 tests/unit/detector/gen_vectors.py $(DETECTOR_UNIT)/vectors --random 24 --seed 11 | tail -n 1
	@printf '%s\n' +define+FUNCTIONAL rtl/msdd_pkg.sv "-f tests/unit/detector/files.f" > $(DETECTOR_UNIT)/files.f
	@$(SIM_RUN) $(DETECTOR_UNIT)/files.f tb_msdd_detector +vectors=$(DETECTOR_UNIT)/vectors +gaps=4 +bist_after=30 +seed=11 \
	  > $(DETECTOR_UNIT)/run.log 2>&1; \
	status=$$?; grep -E "worst latency|discarded|passed, .* failed" $(DETECTOR_UNIT)/run.log; \
	if [ $$status -ne 0 ] || ! tail -n 5 $(DETECTOR_UNIT)/run.log | grep -qE "^[0-9]+ passed, 0 failed$$"; then \
	  echo "detector unit bench failed, see $(DETECTOR_UNIT)/run.log"; exit 1; \
	fi

# Sign-off function checks of each configuration, from its release's sources
# The target asks for the level's copy under the copies' lock: it is written once and then found current, so
# another lane's checks can go on reading it. The newest release's top also asks for the copy of a release that
# brings no level, which no flow writes.
.PHONY: $(addprefix ci-function-,$(FUNCTION_LEVELS))

ci-function:
	@status=0; \
	for level in $(CI_FUNCTION_LEVELS); do \
	  $(MAKE) --no-print-directory ci-function-$$level || status=1; \
	done; \
	exit $$status

$(addprefix ci-function-,$(FUNCTION_LEVELS)): ci-function-%:
	@mkdir -p $(CI_DIR)/signoff
	@$(MAKE) --no-print-directory LEVEL=$* source-copy
	@$(if $(filter $*,$(RELEASE_TOP)),$(MAKE) --no-print-directory release-source,true)
	@$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(CI_DIR)/signoff/$* 2>&1 | tee $(CI_DIR)/signoff/$*.log

# The release's function checks in halves
# Release 2.0's bench roughly doubles release 1.0's, so each level's check runs as its mutants and as its bench and
# coverage, in different lanes. Neither waits for the layout lane: each asks for the release's copy of the sources
# under the copies' lock.
ci.half.mutants := design,mutants
ci.half.coverage := lock,design,bench,coverage

.PHONY: ci-top-mutants ci-top-coverage ci-detector-mutants ci-detector-coverage
ci-top-mutants ci-top-coverage: ci-top-%:
	@mkdir -p $(CI_DIR)/signoff
	@$(MAKE) --no-print-directory release-source
	@$(SIGNOFF) run $(RELEASE_CONFIG) --only $(ci.half.$*) -j $(THREADS) \
	  --out $(CI_DIR)/signoff/$(RELEASE_TOP)_$* 2>&1 | tee $(CI_DIR)/signoff/$(RELEASE_TOP)_$*.log

ci-detector-mutants ci-detector-coverage: ci-detector-%:
	@mkdir -p $(CI_DIR)/signoff
	@$(MAKE) --no-print-directory release-source
	@$(SIGNOFF) run $(RELEASE_DETECTOR_CONFIG) --only $(ci.half.$*) -j $(THREADS) \
	  --out $(CI_DIR)/signoff/$(RELEASE_DETECTOR)_$* 2>&1 | tee $(CI_DIR)/signoff/$(RELEASE_DETECTOR)_$*.log

# Placed DEF for the early sign-off run
$(BUILD)/placed.def: $(BUILD)/5_place.odb $(FLOW_DIR)/write_def.tcl
	@INPUT_DB=$< DEF_FILE=$@ $(PNR_RUN) -log $(LOGS)/placed_def.log $(FLOW_DIR)/write_def.tcl > /dev/null

# Early sign-off on the placed level
early: $(BUILD)/placed.def
	@mkdir -p $(CI_DIR)/early
	@$(SIGNOFF) run signoff/$(LEVEL).toml --early $< -j $(THREADS) --out $(CI_DIR)/early/$(LEVEL) 2>&1 \
	  | tee $(CI_DIR)/early/$(LEVEL).log

# The ECO has no placement of its own, so the early run covers the detector and release 1.0's top.
ci-early:
	@status=0; \
	for level in $(CI_EARLY_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level early || status=1; \
	done; \
	exit $$status

# Equivalence of every level, and its self-test
ci-equiv:
	@status=0; \
	for level in $(CI_EQUIV_LEVELS); do \
	  $(MAKE) -k --no-print-directory LEVEL=$$level equiv equiv-selftest || status=1; \
	done; \
	exit $$status
