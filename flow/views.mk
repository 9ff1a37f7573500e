# Hand-off views of both levels

# The views keep the module names, and come from the layouts and sign-off runs of the release's top and detector.
VIEW_LEVELS := msdd_detector msdd_top
view_source = $(if $(filter msdd_top,$(1)),$(RELEASE_TOP),$(RELEASE_DETECTOR))
# A release with spare levels also hands off a map of the spare cells of each level.
VIEW_SPARES := $(if $(RELEASE_SPARE_LEVELS),yes)
# The interface document as of the release: the release's copy of the sources, or the tracked one for a release
# without a copy.
VIEW_INTERFACE := $(if $(RELEASE_SOURCE),$(RELEASE_SOURCE)/doc/interface.rst,doc/interface.rst)
VIEWS := build/views
VIEWS_WORK := build/views_work
# Sign-off's parasitics come from the last whole run of each level, which sign-off keeps here.
VIEWS_SIGNOFF ?= build/signoff
VIEW_MODES := func bist shift
VIEW_CORNERS := slow typ fast
VIEW_RC_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SUPPLIES := VDD:POWER VSS:GROUND

LEVEL_VIEWS := $(VIEWS)/$(LEVEL)
LEVEL_WORK := $(VIEWS_WORK)/$(LEVEL)
VIEW_BUILD := build/$(call view_source,$(LEVEL))
VIEW_SIGNOFF := $(VIEWS_SIGNOFF)/$(call view_source,$(LEVEL))
VIEW_INPUTS := $(LEVEL_WORK)/inputs
VIEW_LOGS := $(LEVEL_WORK)/logs
DETECTOR_HANDOFF := $(VIEWS)/msdd_detector
SELFTEST_WORK := $(VIEWS_WORK)/selftest

# Views of level $(1), under build/views/$(1)
view_names = $(1).gds $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) $(1).v $(1)_pg.v \
  $(foreach corner,$(VIEW_RC_CORNERS),$(1)_$(corner).spef) $(foreach mode,$(VIEW_MODES),$(1)_$(mode).sdc) \
  $(if $(VIEW_SPARES),$(1)_spares.csv)

# Read-back check of the views of level $(2) in folder $(1), with the netlist written afresh from its database in $(3)
view_check = python3 flow/views/check.py --level $(2) --netlist $(1)/$(2).v --supply-netlist $(1)/$(2)_pg.v \
  --database-netlist $(3) \
  --lef $(1)/$(2).lef --liberty $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(corner).lib) \
  --sdc $(foreach mode,$(VIEW_MODES),$(1)/$(2)_$(mode).sdc) --supply $(VIEW_SUPPLIES)

# Timing session as view_session,LOG,SCRIPT,SETTINGS, one shell command
view_session = $(3) $(PNR_RUN) -log $(VIEW_LOGS)/$(1).log $(2) > /dev/null || \
  { tail -n 15 $(VIEW_LOGS)/$(1).log; echo "views $(LEVEL): $(1) failed, see $(VIEW_LOGS)/$(1).log"; exit 1; }

# Libraries of each corner, with the detector's hand-off models at the top
handoff_libs = $(subst $(DETECTOR_VIEWS)/,$(DETECTOR_HANDOFF)/,$(1))
VIEW_LIBS = SLOW_LIB_FILES="$(call handoff_libs,$(SLOW_LIB_FILES))" TYP_LIB_FILES="$(call handoff_libs,$(TYP_LIB_FILES))" \
  FAST_LIB_FILES="$(call handoff_libs,$(FAST_LIB_FILES))"
VIEW_SPEFS := $(foreach corner,$(VIEW_RC_CORNERS),$(VIEW_INPUTS)/signoff/parasitics/$(corner).spef)

# Macros of the level, each with the layout that its cell in the GDS must equal
VIEW_MACRO_GDS := $(foreach macro,$(SRAMS),$(macro)=$(PDK_REF)/sg13g2_sram/gds/$(macro).gds) \
  $(if $(filter msdd_top,$(LEVEL)),$(BLOCK_MASTER)=$(DETECTOR_HANDOFF)/$(BLOCK_MASTER).gds)
VIEW_GDS_CHECK = DESIGN_NAME=$(LEVEL) VIEW_NETLIST=$(VIEW_INPUTS)/final.v VIEW_MACRO_GDS="$(VIEW_MACRO_GDS)" \
  $(LAYOUT_RUN) flow/views/gds_check.py

# The flow's outputs that the views are made of
# The top is checked against the detector's views as this run took them, and the detector against its own abstract.
# The ECO has no floorplan of its own, so the top is held to the floorplan stamp of release 1.0's top, which it
# was built on. The spare top is held to its spare stage's stamp, which holds the spare detector's views, and so
# is the metal ECO, which has no floorplan or spare stage of its own.
VIEW_BLOCK_STAMP.msdd_top := build/msdd_top/stamps/floorplan.sha
VIEW_BLOCK_STAMP.msdd_top_eco := build/msdd_top/stamps/floorplan.sha
VIEW_BLOCK_STAMP.msdd_top_spares := build/msdd_top_spares/stamps/spares.sha
VIEW_BLOCK_STAMP.msdd_top_metal_eco := build/msdd_top_spares/stamps/spares.sha
# The lean top is held to its own stage's stamp, which holds the lean detector's views.
VIEW_BLOCK_STAMP.msdd_top_lean := build/msdd_top_lean/stamps/keep.sha
# The tops of releases 2.0 to 2.2 are held to their spare stage's stamp, which holds their detector's views.
VIEW_BLOCK_STAMP.msdd_top_r2 := build/msdd_top_r2/stamps/spares.sha
VIEW_BLOCK_STAMP.msdd_top_r21 := build/msdd_top_r21/stamps/spares.sha
VIEW_BLOCK_STAMP.msdd_top_r22 := build/msdd_top_r22/stamps/spares.sha
VIEW_BLOCK_STAMP := $(VIEW_BLOCK_STAMP.$(RELEASE_TOP))
VIEW_TOP_OPTIONS = --block-views $(VIEWS_WORK)/msdd_detector/inputs/abstract --block-stamp $(VIEW_BLOCK_STAMP)
VIEW_SNAPSHOT = python3 flow/views/snapshot.py --level $(LEVEL) --build $(VIEW_BUILD) --signoff $(VIEW_SIGNOFF) \
  --def $(VIEW_BUILD)/final.def --corners "$(VIEW_RC_CORNERS)" --out $(VIEW_INPUTS) \
  $(if $(filter msdd_top,$(LEVEL)),$(VIEW_TOP_OPTIONS),--abstract $(VIEW_BUILD)/abstract)

.PHONY: views views-level views-gds-check views-check-selftest

views:
	@start=$$(date +%s); \
	rm -rf $(VIEWS); \
	for level in $(VIEW_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level views-level || exit 1; \
	done; \
	cp $(VIEW_INTERFACE) $(VIEWS)/interface.rst || exit 1; \
	echo "views: interface document from $(VIEW_INTERFACE)"; \
	python3 flow/views/manifest.py --views $(VIEWS) --out $(VIEWS)/manifest.txt interface.rst \
	  $(foreach level,$(VIEW_LEVELS),$(addprefix $(level)/,$(call view_names,$(level)))) \
	  --reports $(foreach level,$(VIEW_LEVELS),$(level)=$(VIEWS_WORK)/$(level)/inputs/signoff/report.json) || exit 1; \
	echo "views: both levels in $$(( $$(date +%s) - start )) s, $(THREADS) threads, release $(RELEASE), the top from $(RELEASE_TOP)"

views-level:
	@rm -rf $(LEVEL_VIEWS) $(LEVEL_WORK)
	@mkdir -p $(LEVEL_VIEWS) $(VIEW_LOGS)
	@echo "== views $(LEVEL) from $(VIEW_BUILD) and $(VIEW_SIGNOFF)"

# Copy the flow's and sign-off's outputs, which must all be of one layout
	@$(VIEW_SNAPSHOT)

# Take the GDS and check every macro cell in it
	@cp -p $(VIEW_INPUTS)/final.gds $(LEVEL_VIEWS)/$(LEVEL).gds
	@VIEW_GDS=$(LEVEL_VIEWS)/$(LEVEL).gds $(VIEW_GDS_CHECK) > $(VIEW_LOGS)/gds_check.log 2>&1; \
	status=$$?; grep -E "^(FAIL|gds check)" $(VIEW_LOGS)/gds_check.log; \
	[ $$status -eq 0 ] && grep -q "^gds check: $(LEVEL) passed" $(VIEW_LOGS)/gds_check.log

ifeq ($(LEVEL),msdd_detector)
# Take the detector's abstract and models as the flow wrote them for the top
	@cp -p $(VIEW_INPUTS)/abstract/* $(LEVEL_VIEWS)/
	@echo "views $(LEVEL): abstract and timing models from $(VIEW_BUILD)/abstract"
else
# Write the top's abstract and models as the flow writes the detector's, one session for each corner
# A model counts the driving cell of the clock port into every arc, so the sessions read a copy of the top's
# constraints without set_driving_cell, which the detector's leave out by themselves under TIMING_VIEWS.
	@mkdir -p $(LEVEL_WORK)/constraints
	@for file in $(SDC_FILES); do \
	  sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $$file > $(LEVEL_WORK)/constraints/$$(basename $$file); \
	done; \
	removed=$$(cat $(SDC_FILES) | grep -c '^[[:space:]]*set_driving_cell'); \
	echo "views $(LEVEL): set_driving_cell lines left out of the models' constraints: $$removed"
	@for corner in $(VIEW_CORNERS); do \
	  $(call view_session,abstract_$$corner,$(FLOW_DIR)/abstract.tcl,INPUT_DB=$(VIEW_INPUTS)/final.odb CORNERS=$$corner \
	    CLOCK_TREE_BUILT=1 TIMING_VIEWS=1 PORT_HOLD_MARGIN= SDC_FILE=$(LEVEL_WORK)/constraints/func.sdc \
	    VIEWS_DIR=$(LEVEL_VIEWS) FINAL_SPEF=$(VIEW_INPUTS)/final.spef $(VIEW_LIBS)); \
	  echo "views $(LEVEL): $$corner timing model$$([ $$corner = slow ] && echo ' and abstract')"; \
	done
endif

# Take the netlist, and write it again without and with supply pins
	@cp -p $(VIEW_INPUTS)/final.v $(LEVEL_VIEWS)/$(LEVEL).v
	@$(call view_session,netlist,flow/views/netlist.tcl,INPUT_DB=$(VIEW_INPUTS)/final.odb \
	  PLAIN_NETLIST=$(LEVEL_WORK)/plain.v SUPPLY_NETLIST=$(LEVEL_VIEWS)/$(LEVEL)_pg.v)
	@echo "views $(LEVEL): netlists without and with supply pins"

# Map the spare cells
ifneq ($(VIEW_SPARES),)
	@python3 flow/views/spare_map.py --level $(LEVEL) --def $(VIEW_INPUTS)/final.def --out $(LEVEL_VIEWS)/$(LEVEL)_spares.csv
endif

# Take sign-off's parasitics
	@for corner in $(VIEW_RC_CORNERS); do \
	  cp -p $(VIEW_INPUTS)/signoff/parasitics/$$corner.spef $(LEVEL_VIEWS)/$(LEVEL)_$$corner.spef; \
	done
	@echo "views $(LEVEL): parasitics at $(VIEW_RC_CORNERS)"

# Write each mode's constraints with every value spelled out
	@for mode in $(VIEW_MODES); do \
	  $(call view_session,sdc_$$mode,flow/views/sdc.tcl,INPUT_DB=$(VIEW_INPUTS)/final.odb CORNERS="$(VIEW_CORNERS)" \
	    $(VIEW_LIBS) SPEF_FILES="$(VIEW_SPEFS)" SDC_FILE=constraints/$(LEVEL)/$$mode.sdc \
	    VIEW_SDC=$(LEVEL_VIEWS)/$(LEVEL)_$$mode.sdc); \
	  echo "views $(LEVEL): $$mode constraints"; \
	done

# Read the views back
	@$(call view_check,$(LEVEL_VIEWS),$(LEVEL),$(LEVEL_WORK)/plain.v) > $(VIEW_LOGS)/check.log; \
	status=$$?; cat $(VIEW_LOGS)/check.log; \
	[ $$status -eq 0 ] && grep -q "^views check: $(LEVEL) passed" $(VIEW_LOGS)/check.log

# GDS check of one level, with VIEW_GDS set
views-gds-check:
	@$(VIEW_GDS_CHECK)

# Input check of level $(1) on the copies in folder $(2), with the options $(3)
selftest_inputs = python3 flow/views/snapshot.py --level $(1) --build $(2) --signoff $(2)/signoff \
  --corners "$(VIEW_RC_CORNERS)" --out $(SELFTEST_WORK)/inputs $(3)

# Views check self-test
# The check must pass on the views and fail on a spoiled copy for exactly the planted reasons: a bus bit missing
# from the LEF, a pin turned round in a Liberty model, Tcl in the constraints and a netlist that the database
# does not give. The GDS check must fail on an emptied SRAM cell, the input check on missing parasitics and on
# stamps, sums and times of another layout, and the manifest on a missing view and a stray file.
views-check-selftest:
	@rm -rf $(SELFTEST_WORK); mkdir -p $(SELFTEST_WORK)
	@for level in $(VIEW_LEVELS); do \
	  [ -f $(VIEWS)/$$level/$$level.lef ] && [ -f $(VIEWS_WORK)/$$level/inputs/final.v ] || \
	    { echo "views self-test: no views of $$level, run make views first"; exit 1; }; \
	done

# Spoil the LEF, a Liberty model, the constraints and the database's netlist of each level
	@for level in $(VIEW_LEVELS); do \
	  $(call view_check,$(VIEWS)/$$level,$${level},$(VIEWS_WORK)/$$level/plain.v) > $(SELFTEST_WORK)/$${level}_views.log 2>&1 || \
	    { cat $(SELFTEST_WORK)/$${level}_views.log; echo "views self-test: the views of $$level fail the check"; exit 1; }; \
	  echo "views self-test: the views of $$level pass the check"; \
	  python3 flow/views/spoil.py views --level $$level --source $(VIEWS)/$$level \
	    --database-netlist $(VIEWS_WORK)/$$level/plain.v --out $(SELFTEST_WORK)/$$level || exit 1; \
	  $(call view_check,$(SELFTEST_WORK)/$$level,$${level},$(SELFTEST_WORK)/$$level/database.v) \
	    > $(SELFTEST_WORK)/$$level.log 2>&1; \
	  python3 flow/views/expect.py --label "views check of $$level" --status $$? --log $(SELFTEST_WORK)/$$level.log \
	    --expected $(SELFTEST_WORK)/$$level/expected.txt || exit 1; \
	done

# Empty an SRAM cell of the detector's GDS
	@echo "$(SRAM_WIDE) is empty in" > $(SELFTEST_WORK)/gds_expected.txt
	@VIEW_SPOIL=1 VIEW_GDS=$(VIEWS)/msdd_detector/msdd_detector.gds \
	  $(MAKE) --no-print-directory LEVEL=msdd_detector views-gds-check > $(SELFTEST_WORK)/gds.log 2>&1; \
	python3 flow/views/expect.py --label "GDS check" --status $$? --log $(SELFTEST_WORK)/gds.log \
	  --expected $(SELFTEST_WORK)/gds_expected.txt

# Take the detector's inputs without sign-off's parasitics
	@printf '%s is missing\n' $(foreach corner,$(VIEW_RC_CORNERS),$(SELFTEST_WORK)/no_signoff/parasitics/$(corner).spef) \
	  $(SELFTEST_WORK)/no_signoff/report.json > $(SELFTEST_WORK)/missing_expected.txt
	@$(call selftest_inputs,msdd_detector,$(VIEWS_WORK)/msdd_detector/inputs,--signoff $(SELFTEST_WORK)/no_signoff) \
	  > $(SELFTEST_WORK)/missing.log 2>&1; \
	python3 flow/views/expect.py --label "input check without parasitics" --status $$? --log $(SELFTEST_WORK)/missing.log \
	  --expected $(SELFTEST_WORK)/missing_expected.txt

# Spoil the inputs of each level: stamps, sums and times that tell of another layout
	@python3 flow/views/spoil.py inputs --level msdd_detector --source $(VIEWS_WORK)/msdd_detector/inputs \
	  --out $(SELFTEST_WORK)/detector_inputs
	@$(call selftest_inputs,msdd_detector,$(SELFTEST_WORK)/detector_inputs,--abstract $(SELFTEST_WORK)/detector_inputs/abstract) \
	  > $(SELFTEST_WORK)/detector_inputs.log 2>&1; \
	python3 flow/views/expect.py --label "input check of the detector" --status $$? --log $(SELFTEST_WORK)/detector_inputs.log \
	  --expected $(SELFTEST_WORK)/detector_inputs/expected.txt
	@python3 flow/views/spoil.py inputs --level msdd_top --source $(VIEWS_WORK)/msdd_top/inputs \
	  --block-views $(VIEWS_WORK)/msdd_detector/inputs/abstract --out $(SELFTEST_WORK)/top_inputs
	@$(call selftest_inputs,msdd_top,$(SELFTEST_WORK)/top_inputs,--block-views $(VIEWS_WORK)/msdd_detector/inputs/abstract \
	  --def build/$(RELEASE_TOP)/final.def) \
	  > $(SELFTEST_WORK)/top_inputs.log 2>&1; \
	python3 flow/views/expect.py --label "input check of the top" --status $$? --log $(SELFTEST_WORK)/top_inputs.log \
	  --expected $(SELFTEST_WORK)/top_inputs/expected.txt
	@rm -rf $(SELFTEST_WORK)/inputs $(SELFTEST_WORK)/detector_inputs $(SELFTEST_WORK)/top_inputs

# List views with one missing and one stray file
	@mkdir -p $(SELFTEST_WORK)/manifest/msdd_detector
	@touch $(SELFTEST_WORK)/manifest/msdd_detector/msdd_detector.lef $(SELFTEST_WORK)/manifest/msdd_detector/notes.txt
	@printf '%s\n' "view msdd_detector/msdd_detector.gds was not written" "msdd_detector/notes.txt is in" \
	  > $(SELFTEST_WORK)/manifest_expected.txt
	@python3 flow/views/manifest.py --views $(SELFTEST_WORK)/manifest --out $(SELFTEST_WORK)/manifest/manifest.txt \
	  msdd_detector/msdd_detector.lef msdd_detector/msdd_detector.gds \
	  --reports msdd_detector=$(VIEWS_WORK)/msdd_detector/inputs/signoff/report.json > $(SELFTEST_WORK)/manifest.log 2>&1; \
	python3 flow/views/expect.py --label "manifest" --status $$? --log $(SELFTEST_WORK)/manifest.log \
	  --expected $(SELFTEST_WORK)/manifest_expected.txt
	@echo "views self-test: every check failed for exactly its planted reasons, as it must"
