# Patched copy of the sources

ECO_TREE := rtl tb model doc tests design.json
# The sources that git tracks, so that files written beside them (Python's caches) start no new copy
ECO_TREE_FILES := $(shell git ls-files $(ECO_TREE) 2>/dev/null || find $(ECO_TREE) -type f -not -path '*/__pycache__/*' | sort)

.PHONY: eco-source

# Copy the sources and apply the patches in the order listed
# Each release keeps a stamp of its own, so that writing one release's copy leaves another's alone.
$(STAMPS)/eco_source_$(LEVEL_RELEASE).sha: $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_TREE_FILES) flow/eco_design.py,$(ECO_PATCHES))

$(ECO_SOURCE)/design.json: $(STAMPS)/eco_source_$(LEVEL_RELEASE).sha
	@echo "== $(LEVEL) eco source"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@tar -cf - $(ECO_TREE_FILES) | tar -xf - -C $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@python3 flow/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) $(ECO_DESIGN)

eco-source: $(ECO_SOURCE)/design.json

$(STAMPS)/synth.sha: $(ECO_SOURCE)/design.json

# The equivalence check compares the routed netlist with the synthesis of the patched copy.
equiv equiv-selftest: $(NETLIST)
