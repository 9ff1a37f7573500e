# Releases

RELEASES := 1.0 1.1 1.2 1.3 1.3.1 1.4 2.0 2.1 2.2
RELEASE ?= $(lastword $(RELEASES))

# Patches that release 2.0's RTL freeze folded into the sources, in release order
# Release 1.0's copy takes these patches out of release 2.0's copy again, newest first, and every older release's
# copy applies its own to release 1.0's (flow/eco_source.mk).
FOLDED_PATCHES := eco/dropped_saturation.patch eco/access_error.patch eco/bench_reach.patch

# RTL changes of the releases after release 2.0, in release order
# The tracked RTL holds them, and the copies of releases 2.1 and 2.0 take them out again, newest first. Each patch
# is written from git by flow/release_patch.sh.
PATCHES_AFTER_2_0 := eco/release_2_1.patch eco/release_2_2.patch
PATCHES_AFTER_2_1 := eco/release_2_2.patch

# Release 1.0, on its own copy of the sources
release.1.0.detector := msdd_detector
release.1.0.top := msdd_top
release.1.0.levels := msdd_detector msdd_top
release.1.0.patches :=
release.1.0.source := build/release_1_0/src
release.1.0.design := build/release_1_0/design.json
release.1.0.sums := eco/release_1_0.sha256

# Release 1.1, the functional ECO on release 1.0's routed top
release.1.1.detector := msdd_detector
release.1.1.top := msdd_top_eco
release.1.1.levels := msdd_detector msdd_top msdd_top_eco
release.1.1.patches := eco/dropped_saturation.patch
release.1.1.source := build/eco/src
release.1.1.design := build/eco/design.json

# Release 1.2, spare cells on release 1.0's detector and release 1.1's top
release.1.2.detector := msdd_detector_spares
release.1.2.top := msdd_top_spares
release.1.2.levels := msdd_detector msdd_top msdd_top_eco msdd_detector_spares msdd_top_spares
release.1.2.patches := eco/dropped_saturation.patch
release.1.2.source := build/eco/src
release.1.2.design := build/eco/design.json

# Release 1.3, a metal-only ECO on release 1.2's routed spare top
release.1.3.detector := msdd_detector_spares
release.1.3.top := msdd_top_metal_eco
release.1.3.levels := msdd_detector msdd_top msdd_top_eco msdd_detector_spares msdd_top_spares msdd_top_metal_eco
release.1.3.patches := eco/dropped_saturation.patch eco/access_error.patch
release.1.3.source := build/eco_1_3/src
release.1.3.design := build/eco_1_3/design.json
release.1.3.config := signoff/msdd_top_metal_eco.release_1_3.toml

# Release 1.3.1, release 1.3's layouts signed off with a bench that reaches the mutant survivors and the resets
# around ACCESS_ERROR
release.1.3.1.detector := msdd_detector_spares
release.1.3.1.top := msdd_top_metal_eco
release.1.3.1.levels := $(release.1.3.levels)
release.1.3.1.patches := eco/dropped_saturation.patch eco/access_error.patch eco/bench_reach.patch
release.1.3.1.source := build/eco_1_3_1/src
release.1.3.1.design := build/eco_1_3_1/design.json

# Release 1.4, the detector rerouted at its specified utilization by area recovery, a drop-in under release
# 1.3.1's unchanged top, with release 1.3.1's sources and bench
release.1.4.detector := msdd_detector_lean
release.1.4.top := msdd_top_lean
release.1.4.levels := $(release.1.3.levels) msdd_detector_lean_base msdd_detector_lean msdd_top_lean
release.1.4.patches := $(release.1.3.1.patches)
release.1.4.source := $(release.1.3.1.source)
release.1.4.design := $(release.1.3.1.design)
# Release 1.4 reads release 1.3.1's copy of the sources, which that release's writer makes.
release.1.4.source_from := 1.3.1

# Release 2.0, a derivative at a new RTL freeze: the sources with the released patches folded in, on a taller
# outline that sizes the detector for 62% as routed (doc/floorplan.rst, section Release 2.0's outline)
# It reads its own copy of the sources, the tracked files with the later releases' RTL changes taken out.
release.2.0.detector := msdd_detector_r2
release.2.0.top := msdd_top_r2
release.2.0.levels := msdd_detector_r2_base msdd_detector_r2 msdd_top_r2_base msdd_top_r2
release.2.0.patches :=
release.2.0.source := build/release_2_0/src
release.2.0.design := build/release_2_0/design.json
release.2.0.sums := eco/release_2_0.sha256
# Supply feed points of release 2.0's taller top; the older tops share release 1.0's grid and list
release.2.0.power_sources := signoff/msdd_top_r2.sources.toml

# Release 2.1, power recovery on release 2.0's outlines, pins and supply feed list, the same function cycle for
# cycle (runs/power_recovery.rst)
release.2.1.detector := msdd_detector_r21
release.2.1.top := msdd_top_r21
release.2.1.levels := msdd_detector_r21_base msdd_detector_r21 msdd_top_r21_base msdd_top_r21
release.2.1.patches :=
# It reads its own copy of the sources, the tracked files with release 2.2's RTL change taken out.
release.2.1.source := build/release_2_1/src
release.2.1.design := build/release_2_1/design.json
release.2.1.sums := eco/release_2_1.sha256
# Its detector's sign-off reads the top's RTL and bench of its own copy around the detector.
release.2.1.detector_config := signoff/msdd_detector_r21.release_2_1.toml
release.2.1.power_sources := signoff/msdd_top_r2.sources.toml
# Its power in the workload and idle windows, with the idle figure against release 2.0's (make power, check-power-idle)
release.2.1.power_windows := yes

# Release 2.2, the reset crossings between the APB and core domains mended: a new layout of the top on release
# 2.1's settings, outline and pins around release 2.1's detector, which is unchanged (runs/release_2_2.rst)
release.2.2.detector := msdd_detector_r21
release.2.2.top := msdd_top_r22
release.2.2.levels := msdd_detector_r21_base msdd_detector_r21 msdd_top_r22_base msdd_top_r22
release.2.2.patches :=
release.2.2.source :=
release.2.2.design :=
release.2.2.power_sources := signoff/msdd_top_r2.sources.toml
release.2.2.power_windows := yes

# Levels that each level is built from
level.msdd_detector.from :=
level.msdd_top.from := msdd_detector
level.msdd_top_eco.from := msdd_top
level.msdd_detector_spares.from := msdd_detector
level.msdd_top_spares.from := msdd_top_eco msdd_detector_spares
level.msdd_top_metal_eco.from := msdd_top_spares msdd_detector_spares
level.msdd_detector_lean_base.from := msdd_detector_spares
level.msdd_detector_lean.from := msdd_detector_lean_base
level.msdd_top_lean.from := msdd_top_metal_eco msdd_detector_lean
level.msdd_detector_r2_base.from :=
level.msdd_detector_r2.from := msdd_detector_r2_base
level.msdd_top_r2_base.from := msdd_detector_r2
level.msdd_top_r2.from := msdd_top_r2_base msdd_detector_r2
level.msdd_detector_r21_base.from := msdd_detector_r2
level.msdd_detector_r21.from := msdd_detector_r21_base
level.msdd_top_r21_base.from := msdd_detector_r21
level.msdd_top_r21.from := msdd_top_r21_base msdd_detector_r21
level.msdd_top_r22_base.from := msdd_detector_r21
level.msdd_top_r22.from := msdd_top_r22_base msdd_detector_r21

# Detectors, tops and the levels that carry spare cells
DETECTOR_LEVELS := $(sort $(foreach release,$(RELEASES),$(release.$(release).detector)))
# The tops of releases 2.0 to 2.2 before their spare cells are tops too: they are laid out around the detector's views.
TOP_LEVELS := $(sort $(foreach release,$(RELEASES),$(release.$(release).top)) msdd_top_r2_base msdd_top_r21_base \
  msdd_top_r22_base)
SPARE_LEVELS := msdd_detector_spares msdd_top_spares msdd_top_metal_eco msdd_detector_lean msdd_top_lean msdd_detector_r2 \
  msdd_top_r2 msdd_detector_r21 msdd_top_r21 msdd_top_r22
# Levels whose stage after routing adds spare cells to a routed level below them
SPARE_STAGE_LEVELS := msdd_detector_spares msdd_top_spares msdd_detector_lean msdd_detector_r2 msdd_top_r2 \
  msdd_detector_r21 msdd_top_r21 msdd_top_r22

# Release that is signed off, checked and handed off
ifeq ($(filter $(RELEASES),$(RELEASE)),)
$(error RELEASE is $(RELEASE), and must be one of $(RELEASES))
endif
ifeq ($(origin TOP_LEVEL),command line)
$(error TOP_LEVEL is no longer a setting: RELEASE picks the top ($(foreach release,$(RELEASES),$(release)=$(release.$(release).top))))
endif
RELEASE_DETECTOR := $(release.$(RELEASE).detector)
RELEASE_TOP := $(release.$(RELEASE).top)
RELEASE_LEVELS := $(release.$(RELEASE).levels)
RELEASE_PATCHES := $(release.$(RELEASE).patches)
RELEASE_SOURCE := $(release.$(RELEASE).source)
RELEASE_DESIGN := $(release.$(RELEASE).design)
RELEASE_SPARE_LEVELS := $(filter $(SPARE_LEVELS),$(RELEASE_LEVELS))
# The sign-off configurations of the top and the detector, which an older release may keep in files of its own
RELEASE_CONFIG := $(or $(release.$(RELEASE).config),signoff/$(RELEASE_TOP).toml)
RELEASE_DETECTOR_CONFIG := $(or $(release.$(RELEASE).detector_config),signoff/$(RELEASE_DETECTOR).toml)
# The top's supply feed points, one list for each outline
RELEASE_POWER_SOURCES := $(or $(release.$(RELEASE).power_sources),signoff/msdd_top.sources.toml)

# Release that brought a level in: the first whose levels hold it
level_release = $(firstword $(foreach release,$(RELEASES),$(if $(filter $(1),$(release.$(release).levels)),$(release))))

# Copy that the release's top was built from, whose RTL the netlist checks read
# A release without a copy of its own reads the tracked sources, here and in every setting below.
RELEASE_TOP_SOURCE := $(release.$(call level_release,$(RELEASE_TOP)).source)

# Names that the shell checks read
export TOP_LEVEL := $(RELEASE_TOP)
export CHECK_DETECTOR := $(RELEASE_DETECTOR)
export TOP_CONFIG := $(RELEASE_CONFIG)
export TOP_RTL_DIR := $(if $(RELEASE_TOP_SOURCE),$(RELEASE_TOP_SOURCE)/rtl,rtl)

# Copy that a level builds from, the one of the release that brought the level in
# SOURCE_RELEASE names another release, for the copy of a release that brings no level of its own.
LEVEL_RELEASE := $(or $(SOURCE_RELEASE),$(call level_release,$(LEVEL)))
ECO_PATCHES := $(release.$(LEVEL_RELEASE).patches)
ECO_SOURCE := $(release.$(LEVEL_RELEASE).source)
ECO_DESIGN := $(release.$(LEVEL_RELEASE).design)
