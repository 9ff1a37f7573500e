# Copies of the released sources
#
# The tracked sources hold release 2.0's bench, model, design description and interface document, and the RTL of
# the newest release. Release 2.1's copy takes release 2.2's RTL change out of them again (PATCHES_AFTER_2_1), and
# is held to release 2.1's sums (eco/release_2_1.sha256). Release 2.0's copy takes the RTL changes of every later
# release out of them, newest first (PATCHES_AFTER_2_0), and is held to release 2.0's sums (eco/release_2_0.sha256).
# flow/release_sums.sh writes both sums files from their releases' commits. Release 1.0's copy takes the patches that release 2.0's RTL freeze folded in
# (FOLDED_PATCHES) out of release 2.0's copy, newest first, and is held to release 1.0's sums
# (eco/release_1_0.sha256, from flow/release_1_0_sums.sh). Every release between them applies its own patches to
# release 1.0's copy. A level reads the copy of the release that brought it in (LEVEL_RELEASE), and a level of a
# release without a copy reads the tracked sources.

ECO_TREE := rtl tb model doc tests design.json
# The sources that git tracks, so that files written beside them (Python's caches) start no new copy
ECO_TREE_FILES := $(shell git ls-files $(ECO_TREE) 2>/dev/null || find $(ECO_TREE) -type f -not -path '*/__pycache__/*' | sort)

RELEASE_2_0_SOURCE := $(release.2.0.source)
RELEASE_2_0_DESIGN := $(release.2.0.design)
RELEASE_2_0_STAMP := $(dir $(RELEASE_2_0_SOURCE))stamp.sha
RELEASE_2_0_SUMS := $(release.2.0.sums)
# The detector's design description of release 2.0, which release 2.0's detector levels sign off with
RELEASE_2_0_DETECTOR_DESIGN := $(dir $(RELEASE_2_0_SOURCE))msdd_detector_r2.json
RELEASE_2_0_INPUTS := $(PATCHES_AFTER_2_0) $(ECO_TREE_FILES) designs/msdd_detector_r2.json flow/eco_design.py \
  $(RELEASE_2_0_SUMS) flow/release_check.sh
# The later releases' patches, newest first
PATCHES_AFTER_2_0_REVERSED := $(shell printf '%s\n' $(PATCHES_AFTER_2_0) | tac)

BASE_SOURCE := $(release.1.0.source)
BASE_DESIGN := $(release.1.0.design)
BASE_STAMP := $(dir $(BASE_SOURCE))stamp.sha
BASE_SUMS := $(release.1.0.sums)
# The detector's design description of release 1.0, which the older releases' detector levels sign off with
BASE_DETECTOR_DESIGN := $(dir $(BASE_SOURCE))msdd_detector.json
BASE_INPUTS := $(FOLDED_PATCHES) $(RELEASE_2_0_INPUTS) designs/msdd_detector.json $(BASE_SUMS)
# The folded patches, newest first
FOLDED_PATCHES_REVERSED := $(shell printf '%s\n' $(FOLDED_PATCHES) | tac)

COPY_CHECK_SELFTESTS := release-1.0-check-selftest release-2.0-check-selftest release-2.1-check-selftest

.PHONY: eco-source source-copy source-copy-unlocked $(COPY_CHECK_SELFTESTS)

RELEASE_2_1_SOURCE := $(release.2.1.source)
RELEASE_2_1_DESIGN := $(release.2.1.design)
RELEASE_2_1_STAMP := $(dir $(RELEASE_2_1_SOURCE))stamp.sha
RELEASE_2_1_SUMS := $(release.2.1.sums)
# The detector's design description of release 2.1, which its detector's sign-off of release 2.1 reads
RELEASE_2_1_DETECTOR_DESIGN := $(dir $(RELEASE_2_1_SOURCE))msdd_detector_r2.json
RELEASE_2_1_INPUTS := $(PATCHES_AFTER_2_1) $(ECO_TREE_FILES) designs/msdd_detector_r2.json flow/eco_design.py \
  $(RELEASE_2_1_SUMS) flow/release_check.sh
PATCHES_AFTER_2_1_REVERSED := $(shell printf '%s\n' $(PATCHES_AFTER_2_1) | tac)

# Release 2.1's copy
$(RELEASE_2_1_STAMP): FORCE
	$(call stamp,$(RELEASE_2_1_INPUTS),$(PATCHES_AFTER_2_1))

$(RELEASE_2_1_DESIGN): $(RELEASE_2_1_STAMP)
	@echo "== release 2.1 source"
	@rm -rf $(RELEASE_2_1_SOURCE) && mkdir -p $(RELEASE_2_1_SOURCE)
	@tar -cf - $(ECO_TREE_FILES) | tar -xf - -C $(RELEASE_2_1_SOURCE)
	@for patch in $(PATCHES_AFTER_2_1_REVERSED); do \
	  if [ ! -f $$patch ]; then echo "no $$patch"; exit 1; fi; \
	  echo "taking out $$patch"; \
	  patch -p1 --reverse --no-backup-if-mismatch -s -d $(RELEASE_2_1_SOURCE) < $$patch || exit 1; \
	done
	@flow/release_check.sh 2.1 $(RELEASE_2_1_SOURCE) $(RELEASE_2_1_SUMS)
	@python3 flow/eco_design.py $(RELEASE_2_1_SOURCE)/design.json $(RELEASE_2_1_SOURCE) $(RELEASE_2_1_DESIGN)
	@python3 flow/eco_design.py designs/msdd_detector_r2.json $(RELEASE_2_1_SOURCE) $(RELEASE_2_1_DETECTOR_DESIGN)

# Release 2.0's copy
$(RELEASE_2_0_STAMP): FORCE
	$(call stamp,$(RELEASE_2_0_INPUTS),$(PATCHES_AFTER_2_0))

# A release's patch holds no hunk until its RTL differs from release 2.0's, and patch(1) refuses such a file.
$(RELEASE_2_0_DESIGN): $(RELEASE_2_0_STAMP)
	@echo "== release 2.0 source"
	@rm -rf $(RELEASE_2_0_SOURCE) && mkdir -p $(RELEASE_2_0_SOURCE)
	@tar -cf - $(ECO_TREE_FILES) | tar -xf - -C $(RELEASE_2_0_SOURCE)
	@for patch in $(PATCHES_AFTER_2_0_REVERSED); do \
	  if [ ! -f $$patch ]; then echo "no $$patch"; exit 1; fi; \
	  if ! grep -q '^@@' $$patch; then echo "$$patch holds no change"; continue; fi; \
	  echo "taking out $$patch"; \
	  patch -p1 --reverse --no-backup-if-mismatch -s -d $(RELEASE_2_0_SOURCE) < $$patch || exit 1; \
	done
	@flow/release_check.sh 2.0 $(RELEASE_2_0_SOURCE) $(RELEASE_2_0_SUMS)
	@python3 flow/eco_design.py $(RELEASE_2_0_SOURCE)/design.json $(RELEASE_2_0_SOURCE) $(RELEASE_2_0_DESIGN)
	@python3 flow/eco_design.py designs/msdd_detector_r2.json $(RELEASE_2_0_SOURCE) $(RELEASE_2_0_DETECTOR_DESIGN)

# Release 1.0's copy, from release 2.0's
# Leave out Python's caches, which a run of the model from release 2.0's copy may have left in it.
$(BASE_STAMP): FORCE
	$(call stamp,$(BASE_INPUTS),$(FOLDED_PATCHES))

$(BASE_DESIGN): $(BASE_STAMP) $(RELEASE_2_0_DESIGN)
	@echo "== release 1.0 source"
	@rm -rf $(BASE_SOURCE) && mkdir -p $(BASE_SOURCE)
	@tar --exclude=__pycache__ -cf - -C $(RELEASE_2_0_SOURCE) . | tar -xf - -C $(BASE_SOURCE)
	@for patch in $(FOLDED_PATCHES_REVERSED); do \
	  echo "taking out $$patch"; \
	  patch -p1 --reverse --no-backup-if-mismatch -s -d $(BASE_SOURCE) < $$patch || exit 1; \
	done
	@flow/release_check.sh 1.0 $(BASE_SOURCE) $(BASE_SUMS)
	@python3 flow/eco_design.py $(BASE_SOURCE)/design.json $(BASE_SOURCE) $(BASE_DESIGN)
	@python3 flow/eco_design.py designs/msdd_detector.json $(BASE_SOURCE) $(BASE_DETECTOR_DESIGN)

# A later release's copy, from release 1.0's
# Each release keeps a stamp of its own, so that writing one release's copy leaves another's alone.
ifneq ($(ECO_PATCHES),)
$(STAMPS)/eco_source_$(LEVEL_RELEASE).sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(BASE_INPUTS),$(ECO_PATCHES))

$(ECO_DESIGN): $(STAMPS)/eco_source_$(LEVEL_RELEASE).sha $(BASE_DESIGN)
	@echo "== $(LEVEL) eco source"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@tar -cf - -C $(BASE_SOURCE) . | tar -xf - -C $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@python3 flow/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) $(ECO_DESIGN)
endif

# The level's copy, written under a lock, since CI's lanes may ask for one copy at once
source-copy:
	@$(if $(ECO_DESIGN),mkdir -p build && flock build/source_copy.lock \
	  $(MAKE) --no-print-directory LEVEL=$(LEVEL) $(if $(SOURCE_RELEASE),SOURCE_RELEASE=$(SOURCE_RELEASE)) source-copy-unlocked,true)

source-copy-unlocked: $(ECO_DESIGN)

eco-source: source-copy

# Synthesis and the equivalence check read the level's copy; the check compares the routed netlist with the
# synthesis of that copy.
ifneq ($(ECO_DESIGN),)
$(STAMPS)/synth.sha: source-copy
equiv equiv-selftest: source-copy $(NETLIST)
endif

# Sums check self-tests
# The check must pass on the release's copy, and fail on a copy with one RTL line added and on a copy with a
# bench file that the release lacks, each time on the sums.
$(COPY_CHECK_SELFTESTS): release-%-check-selftest:
	@$(MAKE) --no-print-directory LEVEL=$(release.$*.detector) source-copy
	@work=build/release_$(subst .,_,$*)_selftest; status=0; \
	for spoil in none line file; do \
	  rm -rf $$work && mkdir -p $$work && cp -r $(release.$*.source)/. $$work/; \
	  if [ $$spoil = line ]; then echo "// spoiled" >> $$work/rtl/msdd_top.sv; fi; \
	  if [ $$spoil = file ]; then touch $$work/tb/msdd_spoiled.sv; fi; \
	  flow/release_check.sh $* $$work $(release.$*.sums) > $$work.log 2>&1; \
	  code=$$?; verdict=$$(tail -n 1 $$work.log); echo "$$spoil: $$verdict"; \
	  if [ $$spoil = none ]; then \
	    [ $$code -eq 0 ] || { echo "release $* check self-test: the copy as written did not pass"; status=1; }; \
	  elif [ $$code -eq 0 ]; then \
	    echo "release $* check self-test: the copy with a spoiled $$spoil passed"; status=1; \
	  elif [[ "$$verdict" != *"differs from release $*'s sums"* ]]; then \
	    echo "release $* check self-test: the copy with a spoiled $$spoil failed, but not on the sums"; status=1; \
	  fi; \
	done; \
	rm -rf $$work; \
	[ $$status -eq 0 ] && echo "release $* check self-test: both spoiled copies failed, as they must"; exit $$status
