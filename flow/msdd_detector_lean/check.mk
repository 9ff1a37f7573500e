# Lean detector check settings

include flow/msdd_detector/check.mk

# The specification's 62% is a ceiling here: the routed layout, spare cells counted, is held to it.
export UTILIZATION_MAX = 0.62

# The spare level has no placement stage of its own, so the floorplan and scan check reads its routed layout.
CHECK_DB := build/msdd_detector_lean/final.odb

# The utilization bar's pending row must be needed and must suffice: without the row the check fails on the bar,
# and with the row over a bar that is met it fails on the stale row.
.PHONY: check-utilization-selftest
check-utilization-selftest: $(CHECK_DB) checks/floorplan_check.tcl
	@mkdir -p $(LOGS) $(BUILD)/selftest
	@echo "floorplan:$(LEVEL):utilization    self-test row" > $(BUILD)/selftest/pending
	@status=0; \
	INPUT_DB=$< CHECK_LEVEL=$(LEVEL) CHECK_PENDING=/dev/null $(PNR_RUN) -log $(LOGS)/check_utilization_none.log \
	  checks/floorplan_check.tcl > /dev/null && { echo "utilization self-test: passed without the pending row"; status=1; }; \
	grep -q "^FAIL: utilization .*not on the pending list" $(LOGS)/check_utilization_none.log || \
	  { echo "utilization self-test: no failure on the bar without the row"; status=1; }; \
	INPUT_DB=$< CHECK_LEVEL=$(LEVEL) CHECK_PENDING=$(BUILD)/selftest/pending UTILIZATION_MAX=0.99 $(PNR_RUN) \
	  -log $(LOGS)/check_utilization_stale.log checks/floorplan_check.tcl > /dev/null && \
	  { echo "utilization self-test: passed with a stale row"; status=1; }; \
	grep -q "^FAIL: utilization .*still names" $(LOGS)/check_utilization_stale.log || \
	  { echo "utilization self-test: no failure on the stale row"; status=1; }; \
	[ $$status -eq 0 ] && echo "utilization self-test: failed without the row and with a stale row, as it must"; \
	exit $$status

# The abstract that the top reads must keep release 1.3.1's pins and obstructions.
RELEASED_ABSTRACT := build/msdd_detector_spares/abstract/msdd_detector.lef
LEAN_ABSTRACT := build/msdd_detector_lean/abstract/msdd_detector.lef
.PHONY: check-abstract check-abstract-selftest
$(RELEASED_ABSTRACT): FORCE
	@$(MAKE) --no-print-directory LEVEL=msdd_detector_spares abstract > /dev/null

check-abstract: $(RELEASED_ABSTRACT) $(LEAN_ABSTRACT) checks/abstract_compare.py
	@python3 checks/abstract_compare.py --released $(RELEASED_ABSTRACT) --new $(LEAN_ABSTRACT) --macro msdd_detector

# The check must fail on a copy of the lean abstract with one pin moved by a site.
check-abstract-selftest: $(RELEASED_ABSTRACT) $(LEAN_ABSTRACT) checks/abstract_compare.py
	@mkdir -p $(BUILD)/selftest
	@awk 'BEGIN { done = 0 } /^  PIN / { pin = $$2 } \
	  !done && pin != "" && $$1 == "RECT" { $$2 = sprintf("%.2f", $$2 + 0.48); $$4 = sprintf("%.2f", $$4 + 0.48); \
	  print "        " $$0; moved = pin; done = 1; next } { print } END { print "# moved " moved > "/dev/stderr" }' \
	  $(LEAN_ABSTRACT) > $(BUILD)/selftest/moved_pin.lef 2> $(BUILD)/selftest/moved_pin.txt
	@moved=$$(sed -n 's/^# moved //p' $(BUILD)/selftest/moved_pin.txt); \
	python3 checks/abstract_compare.py --released $(RELEASED_ABSTRACT) --new $(BUILD)/selftest/moved_pin.lef \
	  --macro msdd_detector > $(BUILD)/selftest/moved_pin.log 2>&1; status=$$?; cat $(BUILD)/selftest/moved_pin.log; \
	if [ $$status -eq 0 ]; then echo "abstract self-test: the copy with $$moved moved passed"; exit 1; fi; \
	grep -q "^FAIL: pin $$moved: shapes" $(BUILD)/selftest/moved_pin.log || \
	  { echo "abstract self-test: no failure on pin $$moved"; exit 1; }; \
	echo "abstract self-test: the copy with pin $$moved moved by 0.48 um failed, as it must"
