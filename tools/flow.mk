# Tools of the flow

# Synthesis
SYNTH_EXE := $(shell command -v gatesyn)
SYNTH = $(SYNTH_EXE) $(PROJECT)/tools/synth.tcl

# Place and route, through OpenROAD-flow-scripts with the team's router
PNR_EXE := $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# Simulation
SIM_EXE := $(shell command -v poppy)
SIM = $(SIM_EXE) sim

# Equivalence
EQUIV_EXE := $(shell command -v eqcheck)
EQUIV = $(EQUIV_EXE) --config

# Stop a target early where its tool is missing
need = $(if $($(1)),,$(error $(1) is not installed: $(2) needs it))
