# Drafthorse-MSDD implementation flow

LEVEL ?= msdd_detector
LEVELS := msdd_detector msdd_top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include flow/$(LEVEL)/config.mk
include flow/$(LEVEL)/check.mk

# Kit
export PDK_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF := $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export PLACE_SITE := CoreSite
export SITE_WIDTH := 0.48
export ROW_HEIGHT := 3.78
export CLOCK_GATE_CELL := sg13g2_slgcp_1
export SCAN_ENABLE_PORT := scan_en
export SCAN_IN_PORT := scan_in
export SCAN_OUT_PORT := scan_out
export BLOCK_MASTER := msdd_detector
export SRAM_WIDE := RM_IHPSG13_1P_256x32_c2_bm_bist
export SRAM_NARROW := RM_IHPSG13_1P_256x16_c2_bm_bist

SRAMS := $(SRAM_WIDE) $(SRAM_NARROW)
SRAM_LEFS := $(foreach m,$(SRAMS),$(PDK_REF)/sg13g2_sram/lef/$(m).lef)
SRAM_SLOW_LIBS := $(foreach m,$(SRAMS),$(PDK_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
STD_SLOW_LIB := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Places
BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
DETECTOR_VIEWS := build/msdd_detector/abstract
export FLOW_DIR := flow
SIGNOFF_SDC_DIR := /opt/signoff

# Sources
RTL_FILES ?= rtl/msdd_pkg.sv $(filter-out rtl/msdd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/$(LEVEL)/func.sdc
export SDC_FILE
SDC_FILES := $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc))

# Views per level
# The top reads the detector as a block: its abstract and timing model from the placed instance.
export ADDITIONAL_LEFS := $(SRAM_LEFS)
export LIB_FILES := $(STD_SLOW_LIB) $(SRAM_SLOW_LIBS)
SYNTH_LEFS := $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS)
SYNTH_LIBS := $(LIB_FILES)
ifeq ($(LEVEL),msdd_top)
ADDITIONAL_LEFS += $(DETECTOR_VIEWS)/msdd_detector.lef
LIB_FILES += $(DETECTOR_VIEWS)/msdd_detector_slow.lib
endif

export NETLIST := $(BUILD)/synth/$(LEVEL).v

.PHONY: help all ci synth floorplan scan pdn stitch place abstract image check check-selftest tool-versions clean-level FORCE

help:
	@echo "Targets, each for LEVEL=msdd_detector (default) or LEVEL=msdd_top:"
	@echo "  synth      netlist and cell counts in build/LEVEL/synth"
	@echo "  floorplan  outline, macros, rows and pins (1_floorplan.odb)"
	@echo "  scan       flops swapped for scan flops (2_scan.odb)"
	@echo "  pdn        power grid (3_pdn.odb)"
	@echo "  stitch     first placement and scan chains by location (4_stitch.odb)"
	@echo "  place      timing-driven placement, repair, legalization (5_place.odb)"
	@echo "  abstract   detector LEF and slow timing model for the top"
	@echo "  image      picture of the placed level in build/LEVEL/images"
	@echo "  check      floorplan and scan rules on the placed level"
	@echo "  check-selftest  the check on a spoiled copy, which must fail"
	@echo "  all        everything above for the level"
	@echo "  ci         all and check-selftest for both levels"
	@echo "A stage runs again when the content of its inputs changes."
	@echo "Runs use THREADS=$(THREADS) threads."

all: image $(if $(filter msdd_detector,$(LEVEL)),abstract) check

# Continuous integration
# Both levels run even when the detector's check fails, and the target fails if either did.
ci:
	@status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) -k --no-print-directory LEVEL=$$level all check-selftest || status=1; \
	done; \
	exit $$status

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
	$(2) INPUT_DB=$(3) OUTPUT_DB=$@ REPORTS_DIR=$(REPORTS) $(PNR_RUN) -log $(LOGS)/$(1).log $(FLOW_DIR)/$(1).tcl > /dev/null; \
	status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s, $(THREADS) threads, exit $$status" | tee -a $(REPORTS)/stage_times.txt; \
	exit $$status
endef

FLOW_COMMON := $(FLOW_DIR)/load.tcl flow/$(LEVEL)/config.mk tools/tools.mk
FLOW_SETTINGS = $(LEVEL) $(LIB_FILES) $(ADDITIONAL_LEFS) $(THREADS)

# Synthesis
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk flow/cell_counts.py $(SYNTH_LIBS),$(RTL_FILES) $(SYNTH_BLACKBOXES) $(THREADS))

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@echo "== $(LEVEL) synth"
	@start=$$(date +%s); \
	DESIGN=$(LEVEL) SYNTH_DIR=$(@D) THREADS=$(THREADS) BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	  RTL_FILES="$(RTL_FILES)" LIB_FILES="$(SYNTH_LIBS)" LEF_FILES="$(SYNTH_LEFS)" \
	  SDC_DIR=$(SIGNOFF_SDC_DIR) $(SYNTH_RUN) > $(LOGS)/synth.log 2>&1; \
	status=$$?; \
	echo "synth $$(( $$(date +%s) - start )) s, $(THREADS) threads, exit $$status" | tee -a $(REPORTS)/stage_times.txt; \
	grep -iE "^(error|warning)" $(LOGS)/synth.log | head -20; \
	exit $$status
	python3 flow/cell_counts.py $@ $(LEVEL) $(@D)/counts.rpt $(SYNTH_LIBS)

synth: $(NETLIST)

# Floorplan
BLOCK_VIEWS := $(filter build/%,$(ADDITIONAL_LEFS) $(LIB_FILES))

$(STAMPS)/floorplan.sha: $(NETLIST) $(BLOCK_VIEWS) FORCE
	$(call stamp,$(NETLIST) $(SDC_FILES) $(FLOW_COMMON) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/$(LEVEL)/macros.tcl $(BLOCK_VIEWS),$(FLOW_SETTINGS))

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan,,)

floorplan: $(BUILD)/1_floorplan.odb

# Scan flops
$(STAMPS)/scan_replace.sha: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$^ $(FLOW_COMMON) $(FLOW_DIR)/scan_replace.tcl,$(FLOW_SETTINGS))

$(BUILD)/2_scan.odb: $(STAMPS)/scan_replace.sha
	$(call run_stage,scan_replace,,$(BUILD)/1_floorplan.odb)

scan: $(BUILD)/2_scan.odb

# Power grid
$(STAMPS)/pdn.sha: $(BUILD)/2_scan.odb FORCE
	$(call stamp,$^ $(FLOW_COMMON) $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/$(LEVEL)/grid.tcl,$(FLOW_SETTINGS))

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call run_stage,pdn,,$(BUILD)/2_scan.odb)

pdn: $(BUILD)/3_pdn.odb

# First placement and scan stitching
$(STAMPS)/scan_stitch.sha: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$^ $(FLOW_COMMON) $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/pins.tcl,$(FLOW_SETTINGS))

$(BUILD)/4_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call run_stage,scan_stitch,,$(BUILD)/3_pdn.odb)

stitch: $(BUILD)/4_stitch.odb

# Placement
$(STAMPS)/place.sha: $(BUILD)/4_stitch.odb FORCE
	$(call stamp,$^ $(FLOW_COMMON) $(FLOW_DIR)/place.tcl,$(FLOW_SETTINGS))

$(BUILD)/5_place.odb: $(STAMPS)/place.sha
	$(call run_stage,place,,$(BUILD)/4_stitch.odb)

place: $(BUILD)/5_place.odb

# Detector views for the top
ifeq ($(LEVEL),msdd_top)
$(BLOCK_VIEWS): FORCE
	$(MAKE) --no-print-directory LEVEL=msdd_detector abstract
endif

$(STAMPS)/abstract.sha: $(BUILD)/5_place.odb FORCE
	$(call stamp,$^ $(FLOW_COMMON) $(FLOW_DIR)/abstract.tcl,$(FLOW_SETTINGS))

$(BUILD)/abstract/$(LEVEL).lef: $(STAMPS)/abstract.sha
	@mkdir -p $(@D)
	$(call run_stage,abstract,VIEWS_DIR=$(@D) TIMING_VIEWS=1,$(BUILD)/5_place.odb)

abstract: $(BUILD)/abstract/$(LEVEL).lef

# Picture
$(BUILD)/images/place.png: $(BUILD)/5_place.odb $(FLOW_DIR)/image.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< DEF_FILE=$(@D)/place.def IMAGE=$@ $(PNR_RUN) -log $(LOGS)/def.log $(FLOW_DIR)/write_def.tcl > /dev/null
	DEF_FILE=$(@D)/place.def IMAGE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) $(VIEWER_RUN) -log $(LOGS)/image.log $(FLOW_DIR)/image.tcl > /dev/null

image: $(BUILD)/images/place.png

# Floorplan and scan check
check: $(BUILD)/5_place.odb checks/floorplan_check.tcl flow/$(LEVEL)/check.mk
	@mkdir -p $(REPORTS)
	@INPUT_DB=$< $(PNR_RUN) -log $(LOGS)/check.log checks/floorplan_check.tcl > /dev/null; \
	status=$$?; tail -n 40 $(LOGS)/check.log; exit $$status

# Check self-test
# The check must fail on a spoiled copy: a turned SRAM, a cell in a halo and a broken chain.
check-selftest: $(BUILD)/5_place.odb checks/floorplan_check.tcl flow/$(LEVEL)/check.mk
	@mkdir -p $(LOGS)
	@INPUT_DB=$< CHECK_SPOIL=1 $(PNR_RUN) -log $(LOGS)/check_selftest.log checks/floorplan_check.tcl > /dev/null; \
	status=$$?; grep -E "^(FAIL|check: spoiled)" $(LOGS)/check_selftest.log | head -20; \
	if [ $$status -eq 0 ]; then echo "check self-test: the spoiled layout passed"; exit 1; fi; \
	for pattern in "faces no partner|has its pins on the" "within .* um of" "scan chain .* ends at"; do \
	  grep -qE "^FAIL: .*($$pattern)" $(LOGS)/check_selftest.log || { echo "check self-test: no failure for '$$pattern'"; exit 1; }; \
	done; \
	echo "check self-test: the spoiled layout failed as it should"

tool-versions:
	@$(TOOL_VERSIONS)

clean-level:
	rm -rf $(BUILD)

FORCE:

# Netlist checks
include checks/checks.mk
