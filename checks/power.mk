# Power of the release's detector and top, in the workload and idle windows, with tables by unit

COMMA := ,
POWER_DIR := build/power
POWER_OUT := build/signoff_power
POWER_RUN = $(SIGNOFF) run $(1) --only $(2) -j $(THREADS) --out $(POWER_OUT)/$(3) $(4) > $(POWER_OUT)/$(3).log 2>&1; \
  status=$$?; tail -n 1 $(POWER_OUT)/$(3).log; exit $$status
POWER_TABLE = python3 flow/power_table.py --level $(1) --instances $(POWER_OUT)/$(2)/power/instances.tsv \
  --report $(POWER_OUT)/$(2)/report.json --netlist build/$(3)/final.v --output $(POWER_DIR)/$(2).rst \
  --csv $(POWER_DIR)/$(2).csv $(4)

.PHONY: power power-detector power-top power-table-selftest

# The detector first: the top counts each instance at the detector's run of the same window
# The workload goal stands in the level's configuration, which the whole sign-off run judges, and the idle
# figures are judged by check-power-idle. The detector's runs include LVS, which reads its GDS: the top counts an
# instance at the power of a run only where that run read the instance's GDS.
power-detector:
	@mkdir -p $(POWER_OUT) $(POWER_DIR)
	@echo "== power: $(RELEASE_DETECTOR), workload and idle"
	@status=0; \
	( $(call POWER_RUN,$(RELEASE_DETECTOR_CONFIG),power$(COMMA)lvs,$(RELEASE_DETECTOR)_workload) ) & workload=$$!; \
	( $(call POWER_RUN,$(basename $(RELEASE_DETECTOR_CONFIG)).idle.toml,power$(COMMA)lvs,$(RELEASE_DETECTOR)_idle) ) & idle=$$!; \
	wait $$workload || status=1; wait $$idle || status=1; \
	$(call POWER_TABLE,detector,$(RELEASE_DETECTOR)_workload,$(RELEASE_DETECTOR)) || status=1; \
	$(call POWER_TABLE,detector,$(RELEASE_DETECTOR)_idle,$(RELEASE_DETECTOR)) || status=1; \
	exit $$status

power-top: power-detector
	@echo "== power: $(RELEASE_TOP), workload and idle"
	@status=0; \
	( $(call POWER_RUN,$(RELEASE_CONFIG),power,$(RELEASE_TOP)_workload,-D detector_report=$(POWER_OUT)/$(RELEASE_DETECTOR)_workload/report.json) ) & workload=$$!; \
	( $(call POWER_RUN,$(basename $(RELEASE_CONFIG)).idle.toml,power,$(RELEASE_TOP)_idle,-D detector_report=$(POWER_OUT)/$(RELEASE_DETECTOR)_idle/report.json) ) & idle=$$!; \
	wait $$workload || status=1; wait $$idle || status=1; \
	$(call POWER_TABLE,top,$(RELEASE_TOP)_workload,$(RELEASE_TOP),--block-report msdd_detector=$(POWER_OUT)/$(RELEASE_DETECTOR)_workload/report.json) || status=1; \
	$(call POWER_TABLE,top,$(RELEASE_TOP)_idle,$(RELEASE_TOP),--block-report msdd_detector=$(POWER_OUT)/$(RELEASE_DETECTOR)_idle/report.json) || status=1; \
	exit $$status

power: power-top

# The table must fail on a garbled and on a shortened power report
power-table-selftest:
	@checks/power_table_selftest.sh $(POWER_DIR)/selftest

# Idle power: at most half of release 2.0's idle figure at both levels
# The reference is the table of release 2.0's idle runs (runs/power), which make power RELEASE=2.0 wrote.
POWER_IDLE_REFERENCE := runs/power
POWER_IDLE_RATIO := 0.5
POWER_IDLE_CHECK = python3 checks/power_idle.py --level $(1) --reference $(POWER_IDLE_REFERENCE)/$(2)_idle.csv \
  --measured $(3) --max-ratio $(POWER_IDLE_RATIO)

.PHONY: check-power-idle check-power-idle-selftest
check-power-idle:
	@status=0; \
	$(call POWER_IDLE_CHECK,detector,msdd_detector_r2,$(POWER_DIR)/$(RELEASE_DETECTOR)_idle.csv) || status=1; \
	$(call POWER_IDLE_CHECK,top,msdd_top_r2,$(POWER_DIR)/$(RELEASE_TOP)_idle.csv) || status=1; \
	exit $$status

# The check must fail on release 2.0's own figure, on a missing table and on a table with a garbled line, each
# with its own message
check-power-idle-selftest:
	@mkdir -p $(POWER_DIR)/selftest; status=0; \
	awk -F, 'BEGIN { OFS = FS } NR == 3 { $$7 = "garbled" } { print }' $(POWER_IDLE_REFERENCE)/msdd_detector_r2_idle.csv \
	  > $(POWER_DIR)/selftest/garbled.csv; \
	for case in "$(POWER_IDLE_REFERENCE)/msdd_detector_r2_idle.csv:(at most 50%) FAIL" \
	  "$(POWER_DIR)/selftest/missing.csv:can't read" "$(POWER_DIR)/selftest/garbled.csv:has no number in total_mw"; do \
	  measured=$${case%%:*}; message=$${case#*:}; \
	  if $(call POWER_IDLE_CHECK,spoiled,msdd_detector_r2,$$measured) > $(POWER_DIR)/selftest/log 2>&1; then \
	    echo "power idle self-test: $$measured passed"; status=1; \
	  elif ! grep -qF "$$message" $(POWER_DIR)/selftest/log; then \
	    echo "power idle self-test: $$measured failed without '$$message'"; status=1; \
	  else sed 's/^/    /' $(POWER_DIR)/selftest/log; fi; \
	done; \
	[ $$status -eq 0 ] && echo "power idle self-test: all three spoiled inputs failed, as they must"; exit $$status

# Clock gates of the release's detector and top: count, registers behind them, arrival and the worst gating checks
.PHONY: clock-gates
clock-gates:
	@status=0; \
	for level in $(RELEASE_DETECTOR) $(RELEASE_TOP); do \
	  for mode in func bist shift; do \
	    $(MAKE) --no-print-directory LEVEL=$$level CHECK_MODE=$$mode clock-gates-level || status=1; \
	  done; \
	done; \
	exit $$status

.PHONY: clock-gates-level
clock-gates-level: $(BUILD)/final.odb
	@$(call TREE_STAGE,1) INPUT_DB=$(BUILD)/final.odb REPORTS_DIR=$(REPORTS) $(PNR_RUN) -log $(LOGS)/clock_gates_$(CHECK_MODE).log \
	  $(FLOW_DIR)/clock_gates.tcl > /dev/null; \
	status=$$?; grep "^clock gates:" $(LOGS)/clock_gates_$(CHECK_MODE).log | sed 's/^/$(LEVEL): /'; exit $$status
