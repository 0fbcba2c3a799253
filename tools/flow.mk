# Tools of the flow

# Synthesis
SYNTH_EXE := $(shell command -v gatesyn)
SYNTH = $(SYNTH_EXE) $(PROJECT)/tools/synth.tcl

# Place and route, through OpenROAD-flow-scripts with the team's router
# The flow's stages of one call run in order, even under make -j.
PNR_EXE := $(shell command -v laypnr)
export FLOW_HOME ?= /opt/orfs/flow
FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# A Tcl script of OpenROAD commands in the router, outside the flow
PNR_RUN = $(PNR_EXE) -no_splash -exit

# Simulation
SIM_EXE := $(shell command -v poppy)
SIM = $(SIM_EXE) sim

# Four-state run of a file list: list, top module, plusargs
SIM_RUN = $(PROJECT)/tools/sim_run.sh

# Equivalence
EQUIV_EXE := $(shell command -v eqcheck)
EQUIV = $(EQUIV_EXE) --config

# Stop a target early where its tool is missing
need = $(if $($(1)),,$(error $(1) is not installed: $(2) needs it))
