# Continuous integration checks

SIGNOFF := signoff
CI_DIR := build/ci
CI_STEPS := ci-model ci-unit ci-early ci-equiv check-netlists check-power-sources check-power-sources-selftest \
  check-tm2-spacing check-tm2-spacing-selftest check-signoff-summary-selftest check-antenna-strict-selftest check-ir-bist \
  check-ir-bist-selftest check-index-selftest check-index-proof check-index-proof-selftest ci-function

.PHONY: ci-checks ci-model ci-unit ci-function early ci-early ci-equiv

# Run every step, even after a failure
ci-checks:
	@mkdir -p $(CI_DIR); \
	status=0; failed=""; \
	for step in $(CI_STEPS); do \
	  echo "== ci $$step ($(THREADS) threads)"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=failed; status=1; failed="$$failed $$step"; fi; \
	  echo "== ci $$step $$result in $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/times.txt; \
	done; \
	if [ $$status -ne 0 ]; then echo "== ci failed:$$failed"; fi; \
	exit $$status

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

# Sign-off function checks of both levels, from the sources
ci-function:
	@mkdir -p $(CI_DIR)/signoff; \
	status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out $(CI_DIR)/signoff/$$level 2>&1 | tee $(CI_DIR)/signoff/$$level.log || status=1; \
	done; \
	exit $$status

# Placed DEF for the early sign-off run
$(BUILD)/placed.def: $(BUILD)/5_place.odb $(FLOW_DIR)/write_def.tcl
	@INPUT_DB=$< DEF_FILE=$@ $(PNR_RUN) -log $(LOGS)/placed_def.log $(FLOW_DIR)/write_def.tcl > /dev/null

# Early sign-off on the placed level
early: $(BUILD)/placed.def
	@mkdir -p $(CI_DIR)/early
	@$(SIGNOFF) run signoff/$(LEVEL).toml --early $< -j $(THREADS) --out $(CI_DIR)/early/$(LEVEL) 2>&1 \
	  | tee $(CI_DIR)/early/$(LEVEL).log

ci-early:
	@status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level early || status=1; \
	done; \
	exit $$status

# Equivalence of both levels, and its self-test
ci-equiv:
	@status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) -k --no-print-directory LEVEL=$$level equiv equiv-selftest || status=1; \
	done; \
	exit $$status
