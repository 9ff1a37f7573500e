# Copies of the sources for the releases before release 2.0
#
# The sources hold release 2.0's RTL, bench, model and interface document, in which release 2.0's RTL freeze
# folded the patches of eco/ (FOLDED_PATCHES). Release 1.0's copy takes those patches out again, newest first,
# and is held to release 1.0's sums (eco/release_1_0.sha256, which flow/release_1_0_sums.sh writes from release
# 1.0's commit). Every later release's copy is release 1.0's with that release's patches applied in release order.
# A level reads the copy of the release that brought it in (LEVEL_RELEASE); release 2.0's levels read the sources.

ECO_TREE := rtl tb model doc tests design.json
# The sources that git tracks, so that files written beside them (Python's caches) start no new copy
ECO_TREE_FILES := $(shell git ls-files $(ECO_TREE) 2>/dev/null || find $(ECO_TREE) -type f -not -path '*/__pycache__/*' | sort)

BASE_SOURCE := $(release.1.0.source)
BASE_DESIGN := $(release.1.0.design)
BASE_STAMP := $(dir $(BASE_SOURCE))stamp.sha
BASE_SUMS := eco/release_1_0.sha256
# The detector's design description of release 1.0, which the older releases' detector levels sign off with
BASE_DETECTOR_DESIGN := $(dir $(BASE_SOURCE))msdd_detector.json
BASE_INPUTS := $(FOLDED_PATCHES) $(ECO_TREE_FILES) designs/msdd_detector.json flow/eco_design.py $(BASE_SUMS) \
  flow/release_1_0_check.sh
# The folded patches, newest first
FOLDED_PATCHES_REVERSED := $(shell printf '%s\n' $(FOLDED_PATCHES) | tac)

.PHONY: eco-source source-copy source-copy-unlocked release-1.0-check-selftest

# Release 1.0's copy
$(BASE_STAMP): FORCE
	$(call stamp,$(BASE_INPUTS),$(FOLDED_PATCHES))

$(BASE_DESIGN): $(BASE_STAMP)
	@echo "== release 1.0 source"
	@rm -rf $(BASE_SOURCE) && mkdir -p $(BASE_SOURCE)
	@tar -cf - $(ECO_TREE_FILES) | tar -xf - -C $(BASE_SOURCE)
	@for patch in $(FOLDED_PATCHES_REVERSED); do \
	  echo "taking out $$patch"; \
	  patch -p1 --reverse --no-backup-if-mismatch -s -d $(BASE_SOURCE) < $$patch || exit 1; \
	done
	@flow/release_1_0_check.sh $(BASE_SOURCE) $(BASE_SUMS)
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

# The sums check must fail on a copy with one RTL line added and on a copy with a file that release 1.0 lacks.
release-1.0-check-selftest: source-copy
	@work=build/release_1_0_selftest; status=0; \
	for spoil in line file; do \
	  rm -rf $$work && mkdir -p $$work && cp -r $(BASE_SOURCE)/. $$work/; \
	  if [ $$spoil = line ]; then echo "// spoiled" >> $$work/rtl/msdd_top.sv; else touch $$work/tb/msdd_spoiled.sv; fi; \
	  if flow/release_1_0_check.sh $$work $(BASE_SUMS) > $$work.log 2>&1; then \
	    echo "release 1.0 check self-test: the copy with a spoiled $$spoil passed"; status=1; \
	  else tail -n 1 $$work.log; fi; \
	done; \
	rm -rf $$work; \
	[ $$status -eq 0 ] && echo "release 1.0 check self-test: both spoiled copies failed, as they must"; exit $$status
