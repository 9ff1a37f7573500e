# Equivalence check

EQUIV_SETTINGS = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" RTL_FILES="$(RTL_FILES)" LIB_FILES="$(SYNTH_LIBS)" \
  BLACKBOXES="$(SYNTH_BLACKBOXES)" NETLIST=$(NETLIST) FINAL_NETLIST=$(BUILD)/final.v STAGES=$(dir $(NETLIST))stages

# Output bus whose bits the self-test exchanges
EQUIV_SPOIL_BUS := $(if $(filter msdd_top,$(DESIGN_NAME)),out_data,res_data)

.PHONY: equiv equiv-selftest

equiv: $(BUILD)/final.odb
	@$(EQUIV_SETTINGS) EQUIV_DIR=build/ci/equiv/$(LEVEL) tools/equiv.sh $(DESIGN_NAME)

# The layout step must fail on a routed netlist with two result bits exchanged.
equiv-selftest: $(BUILD)/final.odb
	@$(EQUIV_SETTINGS) EQUIV_DIR=build/ci/equiv/$(LEVEL)_spoiled tools/equiv.sh $(DESIGN_NAME) $(EQUIV_SPOIL_BUS)
