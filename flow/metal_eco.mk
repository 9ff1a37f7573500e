# Metal-only ECO of a routed level

METAL_ECO_CHANGE := flow/$(LEVEL)/change.tcl
METAL_ECO_ROUTES := $(BUILD)/metal_eco_routes.def
RELEASED_CHAINS := build/$(RELEASED_LEVEL)/reports/scan_chains.rpt
METAL_ECO_SETTINGS = METAL_ECO_CHANGE=$(METAL_ECO_CHANGE) METAL_ECO_ROUTES=$(METAL_ECO_ROUTES) \
  METAL_ECO_START_CHAINS=$(RELEASED_CHAINS)

.PHONY: metal-eco

# The level's synthesis of the patched sources is what sign-off proves the routed netlist against.
all: $(NETLIST)

# Released level
# One call rebuilds the released level, so the change always starts from the layout that its sources give.
$(RELEASED_DB) $(RELEASED_CHAINS) &: FORCE
	$(MAKE) --no-print-directory LEVEL=$(RELEASED_LEVEL) final

# Pins moved, chains traced and the changed nets routed in a scratch copy
$(STAMPS)/metal_eco.sha: $(RELEASED_DB) $(RELEASED_CHAINS) $(BLOCK_VIEWS) FORCE
	$(call stamp,$(RELEASED_DB) $(RELEASED_CHAINS) $(METAL_ECO_CHANGE) $(FLOW_COMMON) $(FLOW_DIR)/metal_eco.tcl $(FLOW_DIR)/scratch_routes.tcl $(BLOCK_VIEWS),$(FLOW_SETTINGS) $(METAL_ECO_ROUTING_LAYERS) $(METAL_ECO_WINDOW_MARGIN))

$(BUILD)/8_edit.odb: $(STAMPS)/metal_eco.sha
	$(call run_stage,metal_eco,$(call TREE_STAGE,1) $(METAL_ECO_SETTINGS),$(RELEASED_DB))

metal-eco: $(BUILD)/8_edit.odb

# Routes of the changed nets merged into the edited level
$(STAMPS)/metal_eco_merge.sha: $(BUILD)/8_edit.odb FORCE
	$(call stamp,$(BUILD)/8_edit.odb $(METAL_ECO_ROUTES) $(FLOW_COMMON) $(FLOW_DIR)/metal_eco_merge.tcl $(FLOW_DIR)/scratch_routes.tcl $(ECO_HOOKS),$(FLOW_SETTINGS))

$(BUILD)/9_eco.odb: $(STAMPS)/metal_eco_merge.sha
	$(call run_stage,metal_eco_merge,$(call TREE_STAGE,1) $(METAL_ECO_SETTINGS),$(BUILD)/8_edit.odb)

# Pictures for the documents
# The whole top marks the spare cells that the change takes, and a second picture shows the change's window with
# its new nets.
METAL_ECO_CELLS := $(sort $(shell sed -n 's/^ *{\(spare_[^ ]*\) .*/\1/p' $(METAL_ECO_CHANGE)))
METAL_ECO_NEW_NETS := $(sort $(shell sed -n 's/^ *{[^ ]* [^ ]* {} \([^ }]*\)}.*/\1/p' $(METAL_ECO_CHANGE)))
IMAGE_MARK := $(METAL_ECO_CELLS)
METAL_ECO_DETAIL_AREA := 460 1600 920 1701

.PHONY: doc-image-detail
doc-image: doc-image-detail
doc-image-detail:
	@test -f $(BUILD)/final.def || { echo "doc-image: no $(BUILD)/final.def; build the level first"; exit 1; }
	@mkdir -p $(LOGS)
	DEF_FILE=$(BUILD)/final.def IMAGE=doc/images/$(LEVEL)_detail.png IMAGE_RESOLUTION=0.25 \
	  IMAGE_MARK='$(METAL_ECO_CELLS)' IMAGE_MARK_NETS='$(METAL_ECO_NEW_NETS)' IMAGE_AREA='$(METAL_ECO_DETAIL_AREA)' \
	  $(VIEWER_GUI_RUN) -log $(LOGS)/doc_image_detail.log $(FLOW_DIR)/image.tcl > /dev/null
