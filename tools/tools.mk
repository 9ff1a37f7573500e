# Tool commands

THREADS ?= 4

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, in OpenROAD's Tcl
PNR := laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -no_init -exit

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck

# Four-state run of a bench, as $(SIM_RUN) FILE_LIST TOP [PLUSARGS]
export SIM
SIM_RUN = tools/sim_run.sh

# Layout pictures
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(THREADS) -no_splash -no_init -exit
# Pictures that mark cells, which needs the viewer's window; the script ends the session itself
VIEWER_GUI_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -threads $(THREADS) -no_splash -no_init

# GDS stream-out and merge
LAYOUT := klayout
LAYOUT_RUN = $(LAYOUT) -zz -r

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version; $(VIEWER) -version; $(LAYOUT) -v

# Router hooks of the top's functional ECO
export ECO_HOOKS := tools/eco_hooks.tcl

# Repair hooks of the levels that recover area
export AREA_HOOKS := tools/area_hooks.tcl
