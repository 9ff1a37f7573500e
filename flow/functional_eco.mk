# Functional ECO of the routed top

.PHONY: eco-cone

# Released top
# One call rebuilds the released top, so the ECO always starts from the layout that its sources give.
$(RELEASED_DB) $(RELEASED_NETLIST) &: FORCE
	$(MAKE) --no-print-directory LEVEL=$(RELEASED_LEVEL) final

# Cones of the changed registers
ECO_CONE := $(BUILD)/eco_cone.tcl
ECO_BOUNDARIES := $(BLOCK_MASTER) $(SRAMS)

$(STAMPS)/eco_cone.sha: $(NETLIST) $(RELEASED_NETLIST) FORCE
	$(call stamp,$(NETLIST) $(RELEASED_NETLIST) flow/eco_cone.py $(SYNTH_LIBS) $(DETECTOR_VIEWS)/msdd_detector_slow.lib,$(ECO_BOUNDARIES))

$(ECO_CONE): $(STAMPS)/eco_cone.sha
	@mkdir -p $(REPORTS)
	@echo "== $(LEVEL) eco cone"
	python3 flow/eco_cone.py --old $(RELEASED_NETLIST) --new $(NETLIST) \
	  --lib $(SYNTH_LIBS) $(DETECTOR_VIEWS)/msdd_detector_slow.lib --macro $(ECO_BOUNDARIES) \
	  --tcl $@ --report $(REPORTS)/eco_cone.rpt

eco-cone: $(ECO_CONE)

# Edit of the routed layout
$(STAMPS)/eco_functional.sha: $(RELEASED_DB) $(ECO_CONE) FORCE
	$(call stamp,$(RELEASED_DB) $(ECO_CONE) $(FLOW_COMMON) $(FLOW_DIR)/eco_functional.tcl $(FLOW_DIR)/slack.tcl $(ECO_HOOKS),$(FLOW_SETTINGS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES))

$(BUILD)/9_eco.odb: $(STAMPS)/eco_functional.sha
	@mkdir -p $(REPORTS)
	@cp build/$(RELEASED_LEVEL)/reports/scan_chains.rpt $(REPORTS)/scan_chains.rpt
	$(call run_stage,eco_functional,$(call TREE_STAGE,1) ECO_CONE=$(ECO_CONE),$(RELEASED_DB))

# Cone self-test
# The comparison must find exactly the registers behind one planted gate change, and refuse two equal netlists.
ECO_SELFTEST := $(BUILD)/eco_selftest
ECO_CONE_RUN = python3 flow/eco_cone.py --lib $(SYNTH_LIBS) $(DETECTOR_VIEWS)/msdd_detector_slow.lib --macro $(ECO_BOUNDARIES)

.PHONY: eco-cone-selftest
eco-cone-selftest: $(RELEASED_NETLIST)
	@mkdir -p $(ECO_SELFTEST)
	@net=$$(grep -A6 'u_ingest.accepted\[3\]\$$' $(RELEASED_NETLIST) | sed -n 's/^ *\.D(\(.*\)),*$$/\1/p'); \
	awk -v net="$$net" '/^  sg13g2_/ { header = NR } index($$0, ".X(" net ")") { target = header } { line[NR] = $$0 } \
	  END { for (i = 1; i <= NR; i++) { if (i == target && sub(/sg13g2_xor2_1/, "sg13g2_and2_1", line[i])) planted = 1; print line[i] } \
	        if (!planted) exit 1 }' $(RELEASED_NETLIST) > $(ECO_SELFTEST)/spoiled.v || \
	  { echo "eco cone self-test: no exclusive-or gate drives u_ingest.accepted[3] to plant"; exit 1; }; \
	echo "eco cone self-test: the exclusive-or gate that drives u_ingest.accepted[3] is planted as an and gate"
	@if $(ECO_CONE_RUN) --old $(RELEASED_NETLIST) --new $(RELEASED_NETLIST) --tcl $(ECO_SELFTEST)/same.tcl \
	  --report $(ECO_SELFTEST)/same.rpt > $(ECO_SELFTEST)/same.log 2>&1; then \
	  cat $(ECO_SELFTEST)/same.log; echo "eco cone self-test: equal netlists gave a change"; exit 1; \
	fi; \
	grep -q "no endpoint changed" $(ECO_SELFTEST)/same.log || { cat $(ECO_SELFTEST)/same.log; echo "eco cone self-test: equal netlists failed for another reason"; exit 1; }
	@$(ECO_CONE_RUN) --old $(RELEASED_NETLIST) --new $(ECO_SELFTEST)/spoiled.v --tcl $(ECO_SELFTEST)/spoiled.tcl \
	  --report $(ECO_SELFTEST)/spoiled.rpt > $(ECO_SELFTEST)/spoiled.log 2>&1 || { cat $(ECO_SELFTEST)/spoiled.log; exit 1; }
	@changed=$$(awk '/^endpoints changed/,/^new cone/' $(ECO_SELFTEST)/spoiled.rpt | grep -c '^  '); \
	others=$$(awk '/^endpoints changed/,/^new cone/' $(ECO_SELFTEST)/spoiled.rpt | grep '^  ' | grep -vc 'u_ingest.accepted'); \
	echo "eco cone self-test: the planted gate changes $$changed endpoints, $$others outside u_ingest.accepted"; \
	if [ $$changed -eq 0 ] || [ $$others -ne 0 ]; then echo "eco cone self-test: failed"; exit 1; fi; \
	echo "eco cone self-test: found the planted change alone and refused equal netlists, as it must"
