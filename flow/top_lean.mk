# A released top over a new detector with the same abstract

RELEASED_DB := build/$(RELEASED_LEVEL)/final.odb
# The top's netlist is the released top's, whose synthesis of the patched sources sign-off proves it against.
NETLIST := build/$(RELEASED_LEVEL)/synth/$(DESIGN_NAME).v
# The final views are timed with the new detector's models.
FINAL_EXTRA_INPUTS := $(BLOCK_VIEWS)
# The DEF names the level in a comment, the one line in which it differs from the released top's.
export FINAL_DEF_NOTE := msdd_top_lean, the release 1.3.1 metal ECO top unchanged over the lean detector

.PHONY: keep

# Released top and its synthesis
# One call rebuilds the released level, so the lean top always starts from the layout that its sources give.
$(RELEASED_DB) $(NETLIST) &: FORCE
	$(MAKE) --no-print-directory LEVEL=$(RELEASED_LEVEL) final synth

# The released layout, read with the new detector's views
# It stands only where the new detector's abstract keeps the released pins and obstructions. The released
# router and scan chain reports stand for the layout, whose wires and chains are the released ones.
$(STAMPS)/keep.sha: $(RELEASED_DB) $(BLOCK_VIEWS) FORCE
	$(call stamp,$(RELEASED_DB) $(BLOCK_VIEWS) $(FLOW_COMMON) $(FLOW_DIR)/keep.tcl,$(FLOW_SETTINGS))

$(BUILD)/9_eco.odb: $(STAMPS)/keep.sha
	@$(MAKE) --no-print-directory LEVEL=$(DETECTOR_LEVEL) check-abstract
	@mkdir -p $(REPORTS)
	@cp build/$(RELEASED_LEVEL)/reports/route_drc.rpt build/$(RELEASED_LEVEL)/reports/scan_chains.rpt $(REPORTS)/
	$(call run_stage,keep,$(call TREE_STAGE,1),$(RELEASED_DB))

keep: $(BUILD)/9_eco.odb
