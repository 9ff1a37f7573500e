# Spare cells on a released routed level

RELEASED_DB := build/$(RELEASED_LEVEL)/final.odb
# The spares change no logic of the released level, so its synthesized netlist stays the level's.
NETLIST := build/$(RELEASED_LEVEL)/synth/$(DESIGN_NAME).v
RELEASED_DEF := build/$(RELEASED_LEVEL)/final.def
SPARE_PLAN := $(BUILD)/spare_plan.tcl
SPARE_ROUTES := $(BUILD)/spare_routes.def
SPARE_PLAN_SETTINGS := $(SPARE_REACH_PLAN) $(SPARE_MARGIN) $(SPARE_HALO) $(SPARE_CHANNEL)

.PHONY: spare-plan spares

# Released level
# One call rebuilds the released level, so the spares always start from the layout that its sources give.
$(RELEASED_DB) $(RELEASED_DEF) &: FORCE
	$(MAKE) --no-print-directory LEVEL=$(RELEASED_LEVEL) final

# Module centres from the released placement
$(STAMPS)/spare_plan.sha: $(RELEASED_DEF) FORCE
	$(call stamp,$(RELEASED_DEF) flow/spare_plan.py flow/spare_settings.mk $(SPARE_LEFS),$(SPARE_PLAN_SETTINGS))

$(SPARE_PLAN): $(STAMPS)/spare_plan.sha
	@mkdir -p $(REPORTS)
	@echo "== $(LEVEL) spare plan"
	python3 flow/spare_plan.py --def $(RELEASED_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --reach $(SPARE_REACH_PLAN) \
	  --halo $(SPARE_HALO) --channel $(SPARE_CHANNEL) --margin $(SPARE_MARGIN) --tcl $@ --report $(REPORTS)/spare_plan.rpt

spare-plan: $(SPARE_PLAN)

# Spare cells placed and their tie nets routed in a scratch copy
# At the top the stamp also holds the spare detector's views, which the later stages time the top with.
$(STAMPS)/spares.sha: $(RELEASED_DB) $(SPARE_PLAN) $(BLOCK_VIEWS) FORCE
	$(call stamp,$(RELEASED_DB) $(SPARE_PLAN) $(FLOW_COMMON) $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/scratch_routes.tcl $(BLOCK_VIEWS),$(FLOW_SETTINGS) $(SPARE_ROUTING_LAYERS) $(SPARE_VIA_ROOM))

$(BUILD)/8_spares.odb: $(STAMPS)/spares.sha
	$(call run_stage,spares,SPARE_PLAN=$(SPARE_PLAN) SPARE_ROUTES=$(SPARE_ROUTES),$(RELEASED_DB))

spares: $(BUILD)/8_spares.odb

# Tie routes merged into the placed level
$(STAMPS)/spare_merge.sha: $(BUILD)/8_spares.odb FORCE
	$(call stamp,$(BUILD)/8_spares.odb $(SPARE_ROUTES) $(FLOW_COMMON) $(FLOW_DIR)/spare_merge.tcl $(FLOW_DIR)/scratch_routes.tcl $(ECO_HOOKS),$(FLOW_SETTINGS))

$(BUILD)/9_eco.odb: $(STAMPS)/spare_merge.sha
	@cp build/$(RELEASED_LEVEL)/reports/scan_chains.rpt $(REPORTS)/scan_chains.rpt
	$(call run_stage,spare_merge,SPARE_ROUTES=$(SPARE_ROUTES),$(BUILD)/8_spares.odb)
