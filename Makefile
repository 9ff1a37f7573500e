# Drafthorse-MSDD implementation flow

LEVEL ?= msdd_detector
LEVELS := msdd_detector msdd_top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include flow/releases.mk

# Settings that only some levels give
# Cleared and exported before the level's settings, so that a call for another level never inherits them from
# the make that called it.
export PIN_DEF :=
PIN_LEVEL :=
export PLACE_KEEP_RESIZE :=
export REPAIR_FOR_AREA :=
export ECO_SETUP_MARGIN :=
export REPAIR_PERIOD_WEIGHT :=
export ECO_PORT_HOLD_MARGIN :=
export PORT_HOLD_MARGIN :=
export INSTANCE_RESET_MARGIN :=
export SCAN_INPUT_HOLD_MARGIN :=
SYNTH_EFFORT :=
CLOCK_GATING :=
FINAL_EXTRA_INPUTS :=
export FINAL_DEF_NOTE :=
export SPARE_VIA_ROOM :=
PLACE_CORNERS :=
TREE_CORNERS := slow fast

include flow/$(LEVEL)/config.mk
include flow/$(LEVEL)/check.mk

# Kit
export PDK_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
# The platform's LEF views are the ones that sign-off reads the DEF with, so the flow uses them too.
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export PLACE_SITE := CoreSite
export SITE_WIDTH := 0.48
export ROW_HEIGHT := 3.78
export CLOCK_GATE_CELL := sg13g2_slgcp_1
export SCAN_ENABLE_PORT := scan_en
export SCAN_IN_PORT := scan_in
export SCAN_OUT_PORT := scan_out
export BLOCK_MASTER := msdd_detector
export CORE_CLOCK := clk
export SRAM_WIDE := RM_IHPSG13_1P_256x32_c2_bm_bist
export SRAM_NARROW := RM_IHPSG13_1P_256x16_c2_bm_bist

SRAMS := $(SRAM_WIDE) $(SRAM_NARROW)
SRAM_LEFS := $(foreach m,$(SRAMS),$(PDK_REF)/sg13g2_sram/lef/$(m).lef)
SRAM_SLOW_LIBS := $(foreach m,$(SRAMS),$(PDK_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
SRAM_TYP_LIBS := $(foreach m,$(SRAMS),$(PDK_REF)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
SRAM_FAST_LIBS := $(foreach m,$(SRAMS),$(PDK_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
# Standard cells from the stock flow's platform (Liberty revision 0.1.3), the copy that sign-off reads, so that
# synthesis, the flow, the detector's timing views and flat timing all time the cells that sign-off judges.
STD_LIB_DIR := $(PLATFORM_DIR)/lib
STD_SLOW_LIB := $(STD_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
STD_TYP_LIB := $(STD_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
STD_FAST_LIB := $(STD_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
export SC_GDS := $(PDK_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach m,$(SRAMS),$(PDK_REF)/sg13g2_sram/gds/$(m).gds)
export RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export KLAYOUT_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# Places
BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
DETECTOR_LEVEL ?= msdd_detector
DETECTOR_VIEWS := build/$(DETECTOR_LEVEL)/abstract
export FLOW_DIR := flow
SIGNOFF_SDC_DIR := /opt/signoff

# Sources
# A level reads the copy of the sources of the release that brought it in, or the tracked sources where that
# release has no copy (flow/eco_source.mk).
RTL_DIR := $(if $(ECO_SOURCE),$(ECO_SOURCE)/rtl,rtl)
RTL_FILES ?= $(RTL_DIR)/msdd_pkg.sv $(patsubst rtl/%,$(RTL_DIR)/%,$(filter-out rtl/msdd_pkg.sv,$(sort $(wildcard rtl/*.sv))))
# Set here, not taken from the environment, so a call for the other level never inherits this level's constraints.
SDC_FILE := constraints/$(or $(CONSTRAINTS_LEVEL),$(LEVEL))/func.sdc
export SDC_FILE
SDC_FILES := $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc))
# A level that infers clock gates synthesizes from its own constraints (constraints/synthesis)
SYNTH_SDC_FILE := $(if $(CLOCK_GATING),constraints/synthesis/$(DESIGN_NAME).sdc,$(SDC_FILE))

# Views per level
# The top reads the detector as a block: its abstract, GDS and a timing model for each corner from the routed instance.
# Placement times the slow corner alone, and the stages from the clock tree on repair the slow and fast corners together.
export ADDITIONAL_LEFS := $(SRAM_LEFS)
export ADDITIONAL_GDS := $(SRAM_GDS)
export LIB_FILES := $(STD_SLOW_LIB) $(SRAM_SLOW_LIBS)
export SLOW_LIB_FILES := $(LIB_FILES)
export TYP_LIB_FILES := $(STD_TYP_LIB) $(SRAM_TYP_LIBS)
export FAST_LIB_FILES := $(STD_FAST_LIB) $(SRAM_FAST_LIBS)
# The kit's own standard-cell Liberty (revision 0.1.4) at the slow corner, a second slow view for a level that
# repairs setup against both revisions (corner slow_kit)
KIT_STD_SLOW_LIB := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SLOW_KIT_LIB_FILES := $(KIT_STD_SLOW_LIB) $(SRAM_SLOW_LIBS)
SYNTH_LEFS := $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS)
SYNTH_LIBS := $(LIB_FILES)
ifneq ($(filter $(TOP_LEVELS),$(LEVEL)),)
ADDITIONAL_LEFS += $(DETECTOR_VIEWS)/msdd_detector.lef
export BLOCK_GDS := build/$(DETECTOR_LEVEL)/final.gds
LIB_FILES += $(DETECTOR_VIEWS)/msdd_detector_slow.lib
SLOW_LIB_FILES += $(DETECTOR_VIEWS)/msdd_detector_slow.lib
TYP_LIB_FILES += $(DETECTOR_VIEWS)/msdd_detector_typ.lib
FAST_LIB_FILES += $(DETECTOR_VIEWS)/msdd_detector_fast.lib
else
# A top exports its block's GDS to the make that builds the detector, which must not merge its own earlier GDS.
export BLOCK_GDS :=
endif
# TREE_CORNERS are the corners of the stages from the clock tree on; placement times the slow corner alone unless
# PLACE_CORNERS names more.
export BLOCK_CLOCK_REPORT := build/$(DETECTOR_LEVEL)/reports/clock_final.rpt

export NETLIST := $(BUILD)/synth/$(DESIGN_NAME).v

.PHONY: help all ci synth floorplan scan pdn stitch place cts groute route eco final gds abstract image doc-image check check-selftest route-check route-check-selftest tool-versions clean-level FORCE

help:
	@echo "Targets, each for LEVEL=msdd_detector (default) or LEVEL=msdd_top, for LEVEL=msdd_top_eco, the functional"
	@echo "ECO of the released top (patched sources, synthesis, eco on build/msdd_top/final.odb, then final onwards),"
	@echo "and for LEVEL=msdd_detector_spares and LEVEL=msdd_top_spares, spare cells on the released detector and ECO top"
	@echo "(spare-plan, spares, eco as the merge of the tie routes, then final onwards, check-spares and its self-test),"
	@echo "and for LEVEL=msdd_top_metal_eco, the metal-only ECO of release 1.3 on the routed spare top (its patched"
	@echo "sources and their synthesis, eco as the metal edit of build/msdd_top_spares/final.odb, then final onwards),"
	@echo "and for LEVEL=msdd_detector_lean_base, the detector rerun from synthesis for area with release 1.3.1's pins,"
	@echo "LEVEL=msdd_detector_lean, spare cells on it (check-abstract, check-utilization-selftest and area-table too), and"
	@echo "LEVEL=msdd_top_lean, release 1.3.1's metal ECO top kept as it is over the lean detector (release 1.4),"
	@echo "and LEVEL=msdd_detector_r2_base and LEVEL=msdd_top_r2_base, release 2.0's detector and top from synthesis on"
	@echo "release 2.0's outline, with LEVEL=msdd_detector_r2 and LEVEL=msdd_top_r2, spare cells on them (release 2.0),"
	@echo "and LEVEL=msdd_detector_r21_base, LEVEL=msdd_top_r21_base, LEVEL=msdd_detector_r21 and LEVEL=msdd_top_r21, the"
	@echo "same with clock gates inferred on the registers that hold most cycles (release 2.1), and LEVEL=msdd_top_r22_base"
	@echo "and LEVEL=msdd_top_r22, release 2.1's top laid out again over the mended reset crossings (release 2.2):"
	@echo "  synth      netlist and cell counts in build/LEVEL/synth"
	@echo "  floorplan  outline, macros, rows and pins (1_floorplan.odb)"
	@echo "  scan       flops swapped for scan flops (2_scan.odb)"
	@echo "  pdn        power grid (3_pdn.odb)"
	@echo "  stitch     first placement and scan chains by location (4_stitch.odb)"
	@echo "  place      timing-driven placement, port buffers, repair, legalization (5_place.odb)"
	@echo "  cts        clock tree, setup and hold repair at both corners (6_cts.odb)"
	@echo "  groute     global route, repair on its estimate, antenna diodes (7_groute.odb)"
	@echo "  route      fill cells and detailed route (8_route.odb)"
	@echo "  eco        incremental repair of the routed level on extracted wires (9_eco.odb)"
	@echo "  final      final.odb, final.def, final.v and final.spef, timing and clock reports"
	@echo "  gds        final.gds, with the detector's GDS merged at the top"
	@echo "  abstract   detector LEF and timing models at the slow, typical and fast corners"
	@echo "  image      pictures of the placed and routed level in build/LEVEL/images"
	@echo "  doc-image  the routed picture in doc/images, at the documents' scale, from the built layout"
	@echo "  check      floorplan and scan rules on the placed level"
	@echo "  check-selftest  the check on a spoiled copy, which must fail"
	@echo "  route-check     constraints, macros, supplies, wiring, router and antenna rules, slack"
	@echo "  route-check-selftest  the route check on a spoiled copy, which must fail"
	@echo "  all        everything above for the level"
	@echo "  equiv      the routed netlist against the RTL, through the synthesized netlist"
	@echo "  equiv-selftest  the equivalence check on a spoiled netlist, which must fail"
	@echo "  early      early sign-off run on the placed level"
	@echo "  ci         all and the self-tests of every level, the ECO's too, and the checks of checks/ci.mk, in lanes"
	@echo "  signoff    the levels of RELEASE (now $(RELEASE)) from RTL to GDS, the sign-off runs of its detector and top and"
	@echo "             every project check (make signoff-help)"
	@echo "  views      hand-off views of RELEASE's detector and top in build/views, with a manifest and a read-back check"
	@echo "  views-check-selftest  the views check on spoiled copies, which must fail"
	@echo "A stage runs again when the content of its inputs changes."
	@echo "Runs use THREADS=$(THREADS) threads."

all: image gds $(if $(filter $(DETECTOR_LEVELS),$(LEVEL)),abstract) check route-check

# Continuous integration
# The flows of every level and the checks run in the lanes of checks/ci.mk, and the target fails if any step did.
ci:
	@$(MAKE) --no-print-directory ci-checks

# Input stamps
# A stamp holds the sums of a stage's inputs and settings and is rewritten only when they change.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$(1)) | cut -d' ' -f1 > $@.new
	@echo '$(strip $(2))' >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Stage runner
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== $(LEVEL) $(1)"
	@start=$$(date +%s); \
	$(2) INPUT_DB=$(3) OUTPUT_DB=$@ REPORTS_DIR=$(REPORTS) $(PNR_RUN) -log $(LOGS)/$(1)$(4).log $(FLOW_DIR)/$(1).tcl > /dev/null; \
	status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s, $(THREADS) threads, exit $$status" | tee -a $(REPORTS)/stage_times.txt; \
	exit $$status
endef

FLOW_COMMON := $(FLOW_DIR)/load.tcl flow/$(LEVEL)/config.mk tools/tools.mk $(AREA_HOOKS)
FLOW_SETTINGS = $(LEVEL) $(TECH_LEF) $(SC_LEF) $(LIB_FILES) $(ADDITIONAL_LEFS) $(THREADS)

# Synthesis
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(filter-out $(SDC_FILES),$(SYNTH_SDC_FILE)) $(SYNTH_SCRIPT) tools/tools.mk flow/cell_counts.py $(SYNTH_LIBS) $(SYNTH_LEFS),$(RTL_FILES) $(SYNTH_BLACKBOXES) $(THREADS) $(if $(SYNTH_EFFORT),effort $(SYNTH_EFFORT)) $(if $(CLOCK_GATING),gating $(CLOCK_GATING)))

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@echo "== $(LEVEL) synth"
	@start=$$(date +%s); \
	DESIGN=$(DESIGN_NAME) SYNTH_DIR=$(@D) THREADS=$(THREADS) BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  CLOCK_GATING="$(CLOCK_GATING)" $(if $(CLOCK_GATING),SDC_FILE=$(SYNTH_SDC_FILE)) \
	  RTL_FILES="$(RTL_FILES)" LIB_FILES="$(SYNTH_LIBS)" LEF_FILES="$(SYNTH_LEFS)" \
	  SDC_DIR="$(SIGNOFF_SDC_DIR) $(if $(CLOCK_GATING),$(CURDIR)/$(dir $(SDC_FILE)))" $(SYNTH_RUN) > $(LOGS)/synth.log 2>&1; \
	status=$$?; \
	if [ -n "$(CLOCK_GATING)" ] && grep -q "couldn't read" $(LOGS)/synth.log; then \
	  echo "synth: a constraints file could not be read, so enables would stay untimed"; status=1; \
	fi; \
	echo "synth $$(( $$(date +%s) - start )) s, $(THREADS) threads, exit $$status" | tee -a $(REPORTS)/stage_times.txt; \
	grep -iE "^(error|warning)" $(LOGS)/synth.log | head -20; \
	exit $$status
	python3 flow/cell_counts.py $@ $(DESIGN_NAME) $(@D)/counts.rpt $(SYNTH_LIBS)

synth: $(NETLIST)

# Floorplan
# A level that keeps a released layout's pins names its DEF as PIN_DEF and the level that builds it as PIN_LEVEL.
PIN_SCRIPTS := $(FLOW_DIR)/pins.tcl $(if $(PIN_DEF),$(FLOW_DIR)/pins_copy.tcl $(PIN_DEF))
ifneq ($(PIN_LEVEL),)
$(PIN_DEF): FORCE
	$(MAKE) --no-print-directory LEVEL=$(PIN_LEVEL) final
endif
BLOCK_VIEWS := $(filter build/%,$(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(TYP_LIB_FILES) $(FAST_LIB_FILES))

$(STAMPS)/floorplan.sha: $(NETLIST) $(BLOCK_VIEWS) $(PIN_DEF) FORCE
	$(call stamp,$(NETLIST) $(SDC_FILES) $(FLOW_COMMON) $(FLOW_DIR)/floorplan.tcl $(PIN_SCRIPTS) $(FLOW_DIR)/$(DESIGN_NAME)/macros.tcl $(BLOCK_VIEWS),$(FLOW_SETTINGS))

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan,,)

floorplan: $(BUILD)/1_floorplan.odb

# Scan flops, and the test pins of the clock gates that synthesis inferred
$(STAMPS)/scan_replace.sha: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$^ $(FLOW_COMMON) $(FLOW_DIR)/scan_replace.tcl $(if $(CLOCK_GATING),$(FLOW_DIR)/scan_gates.tcl),$(FLOW_SETTINGS))

$(BUILD)/2_scan.odb: $(STAMPS)/scan_replace.sha
	$(call run_stage,scan_replace,,$(BUILD)/1_floorplan.odb)
	$(if $(CLOCK_GATING),$(call run_stage,scan_gates,,$@))

scan: $(BUILD)/2_scan.odb

# Power grid
$(STAMPS)/pdn.sha: $(BUILD)/2_scan.odb FORCE
	$(call stamp,$^ $(FLOW_COMMON) $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/$(DESIGN_NAME)/grid.tcl,$(FLOW_SETTINGS))

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call run_stage,pdn,,$(BUILD)/2_scan.odb)

pdn: $(BUILD)/3_pdn.odb

# First placement and scan stitching
$(STAMPS)/scan_stitch.sha: $(BUILD)/3_pdn.odb $(PIN_DEF) FORCE
	$(call stamp,$(BUILD)/3_pdn.odb $(FLOW_COMMON) $(FLOW_DIR)/scan_stitch.tcl $(PIN_SCRIPTS),$(FLOW_SETTINGS))

$(BUILD)/4_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call run_stage,scan_stitch,,$(BUILD)/3_pdn.odb)

stitch: $(BUILD)/4_stitch.odb

# Placement
$(STAMPS)/place.sha: $(BUILD)/4_stitch.odb FORCE
	$(call stamp,$^ $(FLOW_COMMON) $(FLOW_DIR)/place.tcl,$(FLOW_SETTINGS))

$(BUILD)/5_place.odb: $(STAMPS)/place.sha
	$(call run_stage,place,$(if $(PLACE_CORNERS),CORNERS="$(PLACE_CORNERS)"),$(BUILD)/4_stitch.odb)

place: $(BUILD)/5_place.odb

# Clock tree, with setup and hold repair at both corners
TREE_STAGE = CORNERS="$(TREE_CORNERS)" CLOCK_TREE_BUILT=$(1)

$(STAMPS)/cts.sha: $(BUILD)/5_place.odb FORCE
	$(call stamp,$^ $(FLOW_COMMON) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_report.tcl,$(FLOW_SETTINGS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES))

$(BUILD)/6_cts.odb: $(STAMPS)/cts.sha
	$(call run_stage,cts,$(call TREE_STAGE,0),$(BUILD)/5_place.odb)

cts: $(BUILD)/6_cts.odb

# Global route, repair on its estimate, antennas
$(STAMPS)/groute.sha: $(BUILD)/6_cts.odb FORCE
	$(call stamp,$^ $(FLOW_COMMON) $(FLOW_DIR)/groute.tcl $(FLOW_DIR)/block_diodes.tcl,$(FLOW_SETTINGS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES))

$(BUILD)/7_groute.odb: $(STAMPS)/groute.sha
	$(call run_stage,groute,$(call TREE_STAGE,1),$(BUILD)/6_cts.odb)

groute: $(BUILD)/7_groute.odb

# Fill and detailed route
$(STAMPS)/route.sha: $(BUILD)/7_groute.odb FORCE
	$(call stamp,$^ $(FLOW_COMMON) $(FLOW_DIR)/route.tcl,$(FLOW_SETTINGS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES))

$(BUILD)/8_route.odb: $(STAMPS)/route.sha
	$(call run_stage,route,$(call TREE_STAGE,1),$(BUILD)/7_groute.odb)

route: $(BUILD)/8_route.odb

# Spare cells, their check and its self-test
ifneq ($(filter $(SPARE_LEVELS),$(LEVEL)),)
include flow/spare_check.mk
endif

# Copies of the released sources
include flow/eco_source.mk

# Incremental repair of the routed layout on extracted wires
# The top's functional and metal ECOs and the spare levels start from a released routed layout instead.
ifeq ($(LEVEL),msdd_top_eco)
include flow/functional_eco.mk
else ifeq ($(LEVEL),msdd_top_metal_eco)
include flow/metal_eco.mk
else ifeq ($(LEVEL),msdd_top_lean)
include flow/top_lean.mk
else ifneq ($(filter $(SPARE_STAGE_LEVELS),$(LEVEL)),)
include flow/spare_cells.mk
else
$(STAMPS)/eco.sha: $(BUILD)/8_route.odb FORCE
	$(call stamp,$^ $(FLOW_COMMON) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/slack.tcl,$(FLOW_SETTINGS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES))

# A level may repair its input ports here alone to a tighter hold budget than sign-off judges (ECO_PORT_HOLD_MARGIN),
# which the stage's constraints read as PORT_HOLD_MARGIN.
$(BUILD)/9_eco.odb: $(STAMPS)/eco.sha
	$(call run_stage,eco,$(call TREE_STAGE,1) $(if $(ECO_PORT_HOLD_MARGIN),PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN)),$(BUILD)/8_route.odb)
endif

eco: $(BUILD)/9_eco.odb

# Database, DEF, netlist and parasitics of the routed level
FINAL_VIEWS = FINAL_DEF=$(BUILD)/final.def FINAL_NETLIST=$(BUILD)/final.v FINAL_SPEF=$(BUILD)/final.spef

$(STAMPS)/final.sha: $(BUILD)/9_eco.odb $(FINAL_EXTRA_INPUTS) FORCE
	$(call stamp,$^ $(FLOW_COMMON) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/slack.tcl $(FLOW_DIR)/clock_report.tcl,$(FLOW_SETTINGS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(FINAL_DEF_NOTE))

$(BUILD)/final.odb: $(STAMPS)/final.sha
	$(call run_stage,final,$(call TREE_STAGE,1) $(FINAL_VIEWS),$(BUILD)/9_eco.odb)

final: $(BUILD)/final.odb

# GDS, with the detector's own GDS merged into the top's
$(BUILD)/final.gds: $(BUILD)/final.odb $(FLOW_DIR)/gds.py $(BLOCK_GDS)
	@echo "== $(LEVEL) gds"
	@start=$$(date +%s); \
	FINAL_DEF=$(BUILD)/final.def FINAL_GDS=$@ $(LAYOUT_RUN) $(FLOW_DIR)/gds.py > $(LOGS)/gds.log 2>&1; \
	status=$$?; tail -n 3 $(LOGS)/gds.log; \
	echo "gds $$(( $$(date +%s) - start )) s, 1 thread, exit $$status" | tee -a $(REPORTS)/stage_times.txt; \
	exit $$status

gds: $(BUILD)/final.gds

# Detector views for the top
ifneq ($(filter $(TOP_LEVELS),$(LEVEL)),)
# One call builds the views and the GDS, so the top never meets a detector newer than its own layout.
$(BLOCK_VIEWS) $(BLOCK_GDS) &: FORCE
	$(MAKE) --no-print-directory LEVEL=$(DETECTOR_LEVEL) abstract gds
endif

$(STAMPS)/abstract.sha: $(BUILD)/final.odb FORCE
	$(call stamp,$^ $(FLOW_COMMON) $(FLOW_DIR)/abstract.tcl,$(FLOW_SETTINGS) $(SLOW_LIB_FILES) $(TYP_LIB_FILES) $(FAST_LIB_FILES))

# One session for each corner, from constraints without the slow library's driving cells
VIEW_STAGE = CORNERS=$(1) CLOCK_TREE_BUILT=1 TIMING_VIEWS=1 VIEWS_DIR=$(BUILD)/abstract FINAL_SPEF=$(BUILD)/final.spef

$(BUILD)/abstract/$(DESIGN_NAME).lef: $(STAMPS)/abstract.sha
	@mkdir -p $(@D)
	$(call run_stage,abstract,$(call VIEW_STAGE,slow),$(BUILD)/final.odb,_slow)
	$(call run_stage,abstract,$(call VIEW_STAGE,typ),$(BUILD)/final.odb,_typ)
	$(call run_stage,abstract,$(call VIEW_STAGE,fast),$(BUILD)/final.odb,_fast)

abstract: $(BUILD)/abstract/$(DESIGN_NAME).lef

# Pictures of the placed and routed level
$(BUILD)/images/place.png: $(BUILD)/5_place.odb $(FLOW_DIR)/image.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< DEF_FILE=$(@D)/place.def $(PNR_RUN) -log $(LOGS)/def.log $(FLOW_DIR)/write_def.tcl > /dev/null
	DEF_FILE=$(@D)/place.def IMAGE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) $(VIEWER_RUN) -log $(LOGS)/image.log $(FLOW_DIR)/image.tcl > /dev/null

$(BUILD)/images/route.png: $(BUILD)/final.odb $(FLOW_DIR)/image.tcl
	@mkdir -p $(@D)
	DEF_FILE=$(BUILD)/final.def IMAGE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) $(VIEWER_RUN) -log $(LOGS)/image_route.log $(FLOW_DIR)/image.tcl > /dev/null

image: $(if $(filter msdd_top_eco msdd_top_metal_eco msdd_top_lean $(SPARE_STAGE_LEVELS),$(LEVEL)),,$(BUILD)/images/place.png) $(BUILD)/images/route.png

# The documents' picture of the routed level, drawn from the layout already built, at a scale that fits a page
DOC_IMAGE_RESOLUTION.msdd_top := 3.7
DOC_IMAGE_RESOLUTION.msdd_detector := 1.8
DOC_IMAGE_RESOLUTION.msdd_top_spares := 3.7
DOC_IMAGE_RESOLUTION.msdd_detector_spares := 1.8
DOC_IMAGE_RESOLUTION.msdd_top_metal_eco := 3.7
DOC_IMAGE_RESOLUTION.msdd_detector_lean := 1.8
DOC_IMAGE_RESOLUTION.msdd_top_lean := 3.7
DOC_IMAGE_RESOLUTION.msdd_detector_r2 := 1.8
DOC_IMAGE_RESOLUTION.msdd_top_r2 := 3.7
DOC_IMAGE_RESOLUTION.msdd_detector_r21 := 1.8
DOC_IMAGE_RESOLUTION.msdd_top_r21 := 3.7
DOC_IMAGE_RESOLUTION.msdd_top_r22 := 3.7
# Cells that the picture marks, the spare cells on a spare level unless the level's stage names others
# A stage may also set IMAGE_MARK_NETS and IMAGE_AREA, which the picture reads only where cells are marked.
IMAGE_MARK ?= $(if $(filter $(SPARE_LEVELS),$(LEVEL)),spare_*)
IMAGE_MARKS = IMAGE_MARK='$(IMAGE_MARK)' $(if $(IMAGE_MARK_NETS),IMAGE_MARK_NETS='$(IMAGE_MARK_NETS)') \
  $(if $(IMAGE_AREA),IMAGE_AREA='$(IMAGE_AREA)')
doc-image:
	@test -f $(BUILD)/final.def || { echo "doc-image: no $(BUILD)/final.def; build the level first"; exit 1; }
	@mkdir -p $(LOGS)
	DEF_FILE=$(BUILD)/final.def IMAGE=doc/images/$(LEVEL)_route.png IMAGE_RESOLUTION=$(DOC_IMAGE_RESOLUTION.$(LEVEL)) \
	  $(if $(IMAGE_MARK),$(IMAGE_MARKS) $(VIEWER_GUI_RUN),$(VIEWER_RUN)) -log $(LOGS)/doc_image.log \
	  $(FLOW_DIR)/image.tcl > /dev/null

# Floorplan and scan check
CHECK_DB ?= $(BUILD)/5_place.odb
check: $(CHECK_DB) checks/floorplan_check.tcl flow/$(LEVEL)/check.mk
	@mkdir -p $(REPORTS)
	@INPUT_DB=$< CHECK_LEVEL=$(LEVEL) $(PNR_RUN) -log $(LOGS)/check.log checks/floorplan_check.tcl > /dev/null; \
	status=$$?; tail -n 40 $(LOGS)/check.log; exit $$status

# Check self-test
# The check must fail on a spoiled copy: a turned SRAM, a cell in a halo and a broken chain.
check-selftest: $(CHECK_DB) checks/floorplan_check.tcl flow/$(LEVEL)/check.mk
	@mkdir -p $(LOGS)
	@INPUT_DB=$< CHECK_LEVEL=$(LEVEL) CHECK_SPOIL=1 $(PNR_RUN) -log $(LOGS)/check_selftest.log checks/floorplan_check.tcl > /dev/null; \
	status=$$?; grep -E "^(FAIL|check: spoiled)" $(LOGS)/check_selftest.log | head -20; \
	if [ $$status -eq 0 ]; then echo "check self-test: the spoiled layout passed"; exit 1; fi; \
	for pattern in "faces no partner|has its pins on the" "within .* um of" "scan chain .* ends at"; do \
	  grep -qE "^FAIL: .*($$pattern)" $(LOGS)/check_selftest.log || { echo "check self-test: no failure for '$$pattern'"; exit 1; }; \
	done; \
	echo "check self-test: the spoiled layout failed as it should"

# Routed layout check, one session for each mode
# It fails on an unconstrained endpoint, a query that matches nothing, an illegal macro, an open supply pin,
# an unrouted net, a router or antenna violation, and negative slack that the pending list does not name.
CHECK_MODES := func bist shift
export SLOW_CORNER_NAME := slow_1p08V_125C
export FAST_CORNER_NAME := fast_1p32V_m40C
# The slow corner on the kit's Liberty revision 0.1.4, in levels that time it
export SLOW_KIT_CORNER_NAME := slow_1p08V_125C_rev0.1.4
ROUTE_CHECK = $(call TREE_STAGE,1) INPUT_DB=$(BUILD)/final.odb REPORTS_DIR=$(REPORTS) $(PNR_RUN)

route-check: $(BUILD)/final.odb $(FLOW_DIR)/route_check.tcl
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  CHECK_MODE=$$mode $(ROUTE_CHECK) -log $(LOGS)/route_check_$$mode.log $(FLOW_DIR)/route_check.tcl > /dev/null || status=1; \
	  grep -E "^(FAIL|route check)" $(LOGS)/route_check_$$mode.log || { echo "route check: no verdict in $$mode mode"; status=1; }; \
	done; \
	exit $$status

# Route check self-test
# The check must fail on a spoiled copy: missing wires, an open supply pin, a macro off the grid, a query that matches nothing,
# an unclocked register and negative slack.
route-check-selftest: $(BUILD)/final.odb $(FLOW_DIR)/route_check.tcl
	@CHECK_MODE=func CHECK_SPOIL=1 $(ROUTE_CHECK) -log $(LOGS)/route_check_selftest.log $(FLOW_DIR)/route_check.tcl > /dev/null; \
	status=$$?; grep -E "^(FAIL|check: spoiled)" $(LOGS)/route_check_selftest.log | head -20; \
	if [ $$status -eq 0 ]; then echo "route check self-test: the spoiled layout passed"; exit 1; fi; \
	for pattern in "has no wires" "is not on a POWER net" "off the manufacturing grid" "matches nothing" "unconstrained endpoint" "not on the pending list"; do \
	  grep -qE "^FAIL: .*$$pattern" $(LOGS)/route_check_selftest.log || { echo "route check self-test: no failure for '$$pattern'"; exit 1; }; \
	done; \
	echo "route check self-test: the spoiled layout failed as it should"

tool-versions:
	@$(TOOL_VERSIONS)

clean-level:
	rm -rf $(BUILD)

FORCE:

# Netlist checks
include checks/checks.mk

# Equivalence and continuous integration checks
include tools/equiv.mk
include checks/ci.mk
include checks/signoff.mk
include flow/views.mk
include checks/index.mk
include checks/unit_equiv.mk
include checks/survivor_proof.mk
include checks/reset_crossing.mk
include checks/power.mk

# Cell area by class of a detector level
ifeq ($(DESIGN_NAME),msdd_detector)
include flow/area_table.mk
endif
