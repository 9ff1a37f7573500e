# Spare cell check

SPARE_LEFS := $(SC_LEF) $(SRAM_LEFS) $(filter build/%,$(ADDITIONAL_LEFS))

# Reach and area of the spares in the routed level
SPARE_CHECK_ARGS = $(addprefix --lef ,$(TECH_LEF) $(SPARE_LEFS)) --level $(DESIGN_NAME) --reach $(SPARE_REACH) \
  --min-area-pct $(SPARE_AREA_MIN) --max-area-pct $(SPARE_AREA_MAX) --halo $(SPARE_HALO) --channel $(SPARE_CHANNEL)

.PHONY: check-spares check-spares-selftest
check-spares: $(BUILD)/final.odb
	@python3 checks/spare_check.py $(SPARE_CHECK_ARGS) --def $(BUILD)/final.def --report $(REPORTS)/spare_check.rpt

# Reach self-test
# The check must fail on a copy of the routed DEF without the module whose loss leaves a register farthest away.
check-spares-selftest: $(BUILD)/final.odb
	@checks/spare_check_selftest.sh $(BUILD)/final.def $(BUILD)/spare_selftest -- $(SPARE_CHECK_ARGS)
