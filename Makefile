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
include tools/equiv.mk
include model/model.mk

.PHONY: all slice slice-synth slice-floorplan slice-place slice-place-cases slice-equiv slice-equiv-case slice-floorplan-check \
  slice-floorplan-cases slice-cts slice-grt slice-route slice-final slice-views FORCE
all: slice

# Content hashes
# A stage reruns only when the hash of its inputs and settings changes. The
# hash file is rewritten only then, so its date marks the last change. Each
# call writes a file of its own first, since the sub-makes of CI may judge
# one stage at the same time.
define update_hash
@mkdir -p $(dir $(1))
@new=$$(mktemp $(1).new.XXXXXX); { sha256sum $(2); echo '$(3)'; } | sha256sum > $$new; \
  if cmp -s $$new $(1); then rm -f $$new; else mv -f $$new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# Stage DEF
# The DEF of a stage's database, beside it in the level's build folder.
# Arguments: flow, results folder, build folder, stage, log name.
define stage_def
	$(1) run RUN_SCRIPT=$(PROJECT)/flow/write_def.tcl RUN_LOG_NAME_STEM=$(5) DB_IN=$(2)/$(4).odb DEF_OUT=$(3)/$(4).def
endef

# Stage report
# Printed and kept in the level's build folder. Arguments: flow, script,
# stage, log name, report.
define stage_report
	STAGE=$(3) $(1) run RUN_SCRIPT=$(PROJECT)/$(2) RUN_LOG_NAME_STEM=$(4) | tee $(5)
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
  flow/slice/macro_place.tcl flow/slice/tapcell.tcl flow/slice/pdn.tcl flow/scan_swap.tcl flow/common.mk \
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
	$(call stage_def,$(SLICE_FLOW),$(SLICE_RESULTS),$(SLICE),2_floorplan,2_def)
	cp $(SLICE_RESULTS)/2_floorplan.odb $@

# Placement: first global placement, scan stitch, pins, timing-driven
# placement at both corners, repair and legalization
slice-place: $(SLICE)/3_place.odb

SLICE_PLACE_INPUTS := $(SLICE)/2_floorplan.odb $(SLICE)/2_floorplan.sdc flow/slice/config.mk flow/common.mk \
  flow/slice/scan_stitch.tcl flow/scan_chain.tcl flow/slice/port_buffers.tcl \
  flow/slice/pins.tcl flow/slice/report_place.tcl flow/check_place.tcl flow/slice/floorplan.toml \
  scripts/check_floorplan.py doc/interface.rst tools/flow.mk

$(SLICE)/place.hash: FORCE | $(SLICE)/2_floorplan.odb
	$(call update_hash,$@,$(SLICE_PLACE_INPUTS),$(SLICE_DONT_USE) $(PNR_EXE))

$(SLICE)/3_place.odb: $(SLICE)/place.hash
	$(call need,PNR_EXE,placement)
	rm -f $(SLICE_RESULTS)/3_*
	$(SLICE_FLOW) do-place
	cp $(SLICE_RESULTS)/3_place.sdc $(SLICE)/3_place.sdc
	$(call stage_def,$(SLICE_FLOW),$(SLICE_RESULTS),$(SLICE),3_place,3_def)
	$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/slice/report_place.tcl RUN_LOG_NAME_STEM=3_report \
	  | tee $(SLICE)/3_place.rpt
	for mode in flow func shift; do \
	  SDC_MODE=$$mode CHECK_DB=$(SLICE_RESULTS)/3_place.odb $(SLICE_CHECK) RUN_LOG_NAME_STEM=3_check_$$mode; \
	done
	$(PYTHON) scripts/check_floorplan.py slice --def $(SLICE)/3_place.def --lef $(SLICE_LEFS)
	cp $(SLICE_RESULTS)/3_place.odb $@

# Placement checks
# Each case breaks the placed design or its constraints in one way, and the
# checks must fail on it with the reason given here.
SLICE_CHECK = CHECK_SDC=$(PROJECT)/$(SLICE_SDC) CHECK_DIR=$(SLICE)/checks MACRO_ORIENTATIONS='R0 MY' \
  $(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/check_place.tcl
SLICE_PLACE_CASES := unmatched_query:match.nothing unconstrained_endpoint:unconstrained macro_overlap:overlap \
  macro_orientation:orientation supply_open:supply.pins
$(SLICE)/checks:
	mkdir -p $@
$(SLICE)/3_place.odb: | $(SLICE)/checks

slice-place-cases: $(SLICE)/3_place.odb
	@passed=0; for entry in $(SLICE_PLACE_CASES); do \
	  case=$${entry%%:*}; reason=$${entry#*:}; log=$(SLICE)/checks/case_$$case.log; \
	  echo "case $$case: the placement checks must fail on '$$reason'"; \
	  if SDC_MODE=flow CHECK_DB=$(SLICE)/3_place.odb CHECK_CASE=$(PROJECT)/tests/cases/place_$$case.tcl \
	     $(SLICE_CHECK) RUN_LOG_NAME_STEM=3_case_$$case > $$log 2>&1; then \
	    echo "  the checks passed: see $$log"; exit 1; fi; \
	  grep '^FAILED' $$log | sed 's/^/  /'; \
	  grep -q "^FAILED.*$$reason" $$log || { echo "  no failure for '$$reason'"; exit 1; }; \
	  passed=$$((passed + 1)); \
	done; echo "$$passed passed, 0 failed"

# Equivalence of the placed netlist
# Scan is held off and its outputs are taken off both sides.
SLICE_EQUIV_FROM ?= 3_place
SLICE_LIBERTY := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
slice-equiv: $(SLICE)/$(SLICE_EQUIV_FROM).odb
	mkdir -p $(SLICE)/equiv
	DB_IN=$< NETLIST_OUT=$(SLICE)/equiv/$(SLICE_EQUIV_FROM).v NETLIST_REMOVE_PORTS='scan_out*' \
	  NETLIST_REMOVE_CELLS='TAPCELL* FILLER* DECAP*' \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=equiv_netlist
	$(if $(SLICE_EQUIV_EDIT),sed -i -f $(SLICE_EQUIV_EDIT) $(SLICE)/equiv/$(SLICE_EQUIV_FROM).v)
	$(call equiv_run,smf_slice,$(SLICE)/equiv/$(SLICE_EQUIV_FROM),$(SLICE_RTL),$(SLICE)/equiv/$(SLICE_EQUIV_FROM).v,\
	  $(SLICE)/synth/stages,clk,scan_en: 0,scan_out,$(SLICE_LIBERTY))

# The equivalence check must fail on a netlist with two outputs crossed
slice-equiv-case: $(SLICE)/3_place.odb
	@echo "case equiv_swap.sed: the equivalence check must fail"
	@if $(MAKE) --no-print-directory slice-equiv SLICE_EQUIV_EDIT=tests/cases/equiv_swap.sed \
	    > $(SLICE)/equiv/case_swap.log 2>&1; then echo "  it passed: see $(SLICE)/equiv/case_swap.log"; exit 1; fi
	@grep -h -E 'Verdict' $(SLICE)/equiv/3_place/run.log | cut -c1-160 | sed 's/^/  /'
	@echo "1 passed, 0 failed"

# Floorplan and scan targets
slice-floorplan-check: $(SLICE)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py slice --def $(SLICE)/3_place.def --lef $(SLICE_LEFS)

slice-floorplan-cases: $(SLICE)/3_place.odb
	@echo "case floorplan_pins.def: the floorplan check must fail"
	@if $(PYTHON) scripts/check_floorplan.py slice --def tests/cases/floorplan_pins.def --lef $(SLICE_LEFS) \
	    > $(SLICE)/checks/case_floorplan_pins.log 2>&1; then echo "  it passed"; exit 1; fi
	@grep '^FAILED' $(SLICE)/checks/case_floorplan_pins.log | sed 's/^/  /'
	@echo "case floorplan_layers.mk: the floorplan check must fail"
	@if $(PYTHON) scripts/check_floorplan.py slice --def $(SLICE)/3_place.def --lef $(SLICE_LEFS) \
	    --settings tests/cases/floorplan_layers.mk > $(SLICE)/checks/case_floorplan_layers.log 2>&1; then \
	  echo "  it passed"; exit 1; fi
	@grep '^FAILED' $(SLICE)/checks/case_floorplan_layers.log | sed 's/^/  /'
	@echo "2 passed, 0 failed"

# Clock tree: tree, macro clocks on the register tree, repair
slice-cts: $(SLICE)/4_cts.odb

$(SLICE)/cts.hash: FORCE | $(SLICE)/3_place.odb
	$(call update_hash,$@,$(SLICE)/3_place.odb $(SLICE_SDC) flow/slice/config.mk flow/common.mk flow/slice/cts_pre.tcl \
	  flow/slice/cts_post.tcl tools/flow.mk,$(SLICE_DONT_USE) $(PNR_EXE))

$(SLICE)/4_cts.odb: $(SLICE)/cts.hash
	$(call need,PNR_EXE,the clock tree)
	rm -f $(SLICE_RESULTS)/4_*
	$(SLICE_FLOW) do-cts
	$(call stage_def,$(SLICE_FLOW),$(SLICE_RESULTS),$(SLICE),4_cts,4_def)
	$(call stage_report,$(SLICE_FLOW),flow/slice/report_stage.tcl,4_cts,4_report,$(SLICE)/4_cts.rpt)
	cp $(SLICE_RESULTS)/4_cts.sdc $(SLICE)/4_cts.sdc
	cp $(SLICE_RESULTS)/4_cts.odb $@

# Routing: global route, repair, detailed route, filler cells
slice-route: $(SLICE)/5_route.odb
slice-grt: $(SLICE)/5_1_grt.odb

$(SLICE)/route.hash: FORCE | $(SLICE)/4_cts.odb
	$(call update_hash,$@,$(SLICE)/4_cts.odb flow/slice/config.mk flow/common.mk flow/slice/fastroute.tcl tools/flow.mk,$(SLICE_DONT_USE) $(PNR_EXE))

$(SLICE)/5_1_grt.odb: $(SLICE)/route.hash
	$(call need,PNR_EXE,global routing)
	rm -f $(SLICE_RESULTS)/5_*
	$(SLICE_FLOW) do-5_1_grt
	$(call stage_report,$(SLICE_FLOW),flow/slice/report_stage.tcl,5_1_grt,5_1_report,$(SLICE)/5_1_grt.rpt)
	cp $(SLICE_RESULTS)/5_1_grt.odb $@

$(SLICE)/5_route.odb: $(SLICE)/5_1_grt.odb
	$(call need,PNR_EXE,detailed routing)
	$(SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_def,$(SLICE_FLOW),$(SLICE_RESULTS),$(SLICE),5_route,5_def)
	cp $(SLICE_RESULTS)/5_route.odb $@

# Final: metal fill, report, DEF, netlist and GDS
slice-final: $(SLICE)/6_final.gds

$(SLICE)/6_final.gds: $(SLICE)/5_route.odb scripts/gds_dates.py
	$(call need,PNR_EXE,the final stage)
	rm -f $(SLICE_RESULTS)/6_*
	$(SLICE_FLOW) do-finish
	$(SLICE_FLOW) do-gds
	for file in 6_final.def 6_final.v 6_final.sdc 6_final.odb; do cp $(SLICE_RESULTS)/$$file $(SLICE)/$$file; done
	cp $(SLICE_RESULTS)/6_final.gds $@
	$(PYTHON) scripts/gds_dates.py $@

# Hand-off views of one level
# Each corner is written in a session of its own, from a copy of the
# constraints without set_driving_cell, in the functional mode. Arguments:
# views folder, design, constraints, make target, flow, layout folder, the
# macros' Liberty with CORNER for the corner.
define write_views
	$(call need,PNR_EXE,the views)
	mkdir -p $(1)
	{ echo "# Generated by make $(4) from $(3), without set_driving_cell"; \
	  grep -v '^set_driving_cell' $(3); } > $(1)/$(2).sdc
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(1) VIEW_DESIGN=$(2) SDC_MODE=func VIEW_MACRO_LIBS='$(7)' \
	    $(5) run RUN_SCRIPT=$(PROJECT)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner; \
	done
	cp $(6)/6_final.def $(1)/$(2).def
	cp $(6)/6_final.gds $(1)/$(2).gds
endef
SLICE_MACRO_VIEWS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

SLICE_VIEWS := $(SLICE)/views
slice-views: $(SLICE_VIEWS)/smf_slice.png

$(SLICE_VIEWS)/smf_slice.png: $(SLICE)/6_final.gds flow/write_views.tcl flow/cut_resistance.tcl flow/save_image.tcl $(SLICE_SDC)
	$(call write_views,$(SLICE_VIEWS),smf_slice,$(SLICE_SDC),slice-views,$(SLICE_FLOW),$(SLICE),$(SLICE_MACRO_VIEWS))
	QT_QPA_PLATFORM=offscreen DEF_IN=$(SLICE)/6_final.def IMAGE_OUT=$@ LEF_FILES='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SLICE_LEFS)' \
	  $(PIN) openroad -no_splash -exit flow/save_image.tcl

FORCE:

# Top level
-include flow/top/top.mk

# Pictures for the documents
# The README's small pictures, drawn from the placement of the final slice
# and of the latest top, with the supply grid, wires and fill left out. The
# top's picture shows its west end: the control strip, channels 1 and 2 and
# the slices beside them.
IMAGES := $(BUILD)/images
IMAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wordlist 1,2,$(SLICE_LEFS))
.PHONY: pictures
pictures: $(SLICE)/6_final.gds
	mkdir -p doc/images $(IMAGES)
	$(PYTHON) scripts/placement_image_inputs.py --def $(SLICE)/6_final.def --out $(IMAGES)/slice \
	  --lef $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) --macro $(SLICE_MACROS)
	QT_QPA_PLATFORM=offscreen DEF_IN=$(IMAGES)/slice/layout.def IMAGE_OUT=doc/images/smf_slice.png IMAGE_RESOLUTION=0.25 \
	  LEF_FILES='$(IMAGE_LEFS) $(foreach macro,$(SLICE_MACROS),$(IMAGES)/slice/$(macro).lef)' \
	  $(PIN) openroad -no_splash -exit flow/placement_image.tcl
	test -f $(TOP)/3_place.def || { echo "pictures: no placement of the top yet"; exit 1; }
	$(PYTHON) scripts/placement_image_inputs.py --def $(TOP)/3_place.def --out $(IMAGES)/top \
	  --lef $(SLICE_LEF) --macro smf_slice
	QT_QPA_PLATFORM=offscreen DEF_IN=$(IMAGES)/top/layout.def IMAGE_OUT=doc/images/smf_top.png IMAGE_RESOLUTION=0.25 \
	  IMAGE_AREA='0 0 290 212' LEF_FILES='$(IMAGE_LEFS) $(IMAGES)/top/smf_slice.lef' \
	  $(PIN) openroad -no_splash -exit flow/placement_image.tcl

include ci.mk
include signoff.mk
include eco/eco.mk
