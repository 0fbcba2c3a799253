# Conversano-SMF build

PROJECT := $(abspath .)
BUILD := $(PROJECT)/build
PYTHON ?= python3
THREADS ?= 8
CPUS ?=
PIN = $(if $(CPUS),taskset -c $(CPUS))

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/flow.mk

.PHONY: all slice slice-synth slice-floorplan slice-place FORCE
all: slice

# Content hashes
# A stage reruns only when the hash of its inputs and settings changes. The
# hash file is rewritten only then, so its date marks the last change.
define update_hash
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# Slice
SLICE := $(BUILD)/smf_slice
ifndef SLICE_RTL
SLICE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/smf_slice.json"))["files"]))')
endif
SLICE_SDC := constraints/smf_slice.sdc
SLICE_MACROS := fakeram_256x128 fakeregfile_128x64
SLICE_VT ?= L
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SLICE_ORFS := $(SLICE)/orfs
SLICE_RESULTS := $(SLICE_ORFS)/results/asap7/smf_slice/base
SLICE_FLOW = $(PIN) $(FLOW) DESIGN_CONFIG=$(PROJECT)/flow/slice/config.mk WORK_HOME=$(SLICE_ORFS) \
             SLICE_OUTLINE=$(SLICE)/outline.mk DONT_USE_CELLS='$(SLICE_DONT_USE)'

# Outline
# The height is the strip's, the width follows from the cell area at 46%.
SLICE_HEIGHT := 203.04
SLICE_MARGIN := 2.16
SLICE_UTILIZATION := 0.46
SLICE_MIN_WIDTH := 96.336

# Cells barred from layout
# As in synthesis, with the scan flops now allowed. The platform sets this
# list itself, so it goes on the command line.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

slice: slice-place

# Synthesis
slice-synth: $(SLICE)/synth/smf_slice.v

$(SLICE)/synth.hash: FORCE
	$(call update_hash,$@,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/flow.mk,$(SLICE_VT) $(SYNTH_EXE))

$(SLICE)/synth/smf_slice.v: $(SLICE)/synth.hash
	$(call need,SYNTH_EXE,synthesis)
	@echo "slice synthesis: $(words $(SLICE_RTL)) RTL files"
	@mkdir -p $(SLICE)/synth
	$(PIN) $(SYNTH) -top smf_slice -out $(SLICE)/synth -sdc $(SLICE_SDC) -reset rst_n \
	  -macros "$(SLICE_MACROS)" -vt "$(SLICE_VT)" -threads $(THREADS) $(SLICE_RTL) \
	  2>&1 | tee $(SLICE)/synth/synth.log

# Floorplan: outline, macros, taps, grid and the scan swap
slice-floorplan: $(SLICE)/2_floorplan.odb

SLICE_FLOORPLAN_INPUTS := $(SLICE)/synth/smf_slice.v $(SLICE_SDC) flow/slice/config.mk flow/slice/floorplan.py \
  flow/slice/macro_place.tcl flow/slice/tapcell.tcl flow/slice/pdn.tcl flow/slice/scan_swap.tcl \
  flow/write_def.tcl tools/flow.mk

$(SLICE)/floorplan.hash: FORCE | $(SLICE)/synth/smf_slice.v
	$(call update_hash,$@,$(SLICE_FLOORPLAN_INPUTS),$(SLICE_HEIGHT) $(SLICE_MARGIN) $(SLICE_UTILIZATION) \
	  $(SLICE_MIN_WIDTH) $(SLICE_DONT_USE) $(PNR_EXE))

$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.hash
	$(call need,PNR_EXE,the floorplan)
	rm -rf $(SLICE_ORFS)
	mkdir -p $(SLICE_RESULTS)
	$(PYTHON) flow/slice/floorplan.py --netlist $(SLICE)/synth/smf_slice.v --lef $(SLICE_LEFS) \
	  --height $(SLICE_HEIGHT) --margin $(SLICE_MARGIN) --utilization $(SLICE_UTILIZATION) \
	  --min-width $(SLICE_MIN_WIDTH) --bank fakeram_256x128 --out $(SLICE)/outline.mk
	cp $(SLICE)/synth/smf_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth do-floorplan
	cp $(SLICE_RESULTS)/2_floorplan.sdc $(SLICE)/2_floorplan.sdc
	$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/write_def.tcl RUN_LOG_NAME_STEM=2_def \
	  DB_IN=$(SLICE_RESULTS)/2_floorplan.odb DEF_OUT=$(SLICE)/2_floorplan.def
	cp $(SLICE_RESULTS)/2_floorplan.odb $@

# Placement: first global placement, scan stitch, pins, timing-driven
# placement at both corners, repair and legalization
slice-place: $(SLICE)/3_place.odb

SLICE_PLACE_INPUTS := $(SLICE)/2_floorplan.odb $(SLICE)/2_floorplan.sdc flow/slice/config.mk flow/slice/scan_stitch.tcl \
  flow/slice/pins.tcl flow/slice/report_place.tcl tools/flow.mk

$(SLICE)/place.hash: FORCE | $(SLICE)/2_floorplan.odb
	$(call update_hash,$@,$(SLICE_PLACE_INPUTS),$(SLICE_DONT_USE) $(PNR_EXE))

$(SLICE)/3_place.odb: $(SLICE)/place.hash
	$(call need,PNR_EXE,placement)
	rm -f $(SLICE_RESULTS)/3_*
	$(SLICE_FLOW) do-place
	cp $(SLICE_RESULTS)/3_place.sdc $(SLICE)/3_place.sdc
	$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_def \
	  DB_IN=$(SLICE_RESULTS)/3_place.odb DEF_OUT=$(SLICE)/3_place.def
	$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/slice/report_place.tcl RUN_LOG_NAME_STEM=3_report \
	  | tee $(SLICE)/3_place.rpt
	cp $(SLICE_RESULTS)/3_place.odb $@

FORCE:

# Top level
-include flow/top/top.mk
