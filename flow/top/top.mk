# Top build

TOP := $(BUILD)/smf_top
TOP_SDC := constraints/smf_top.sdc
TOP_VT ?= L

# RTL of the top's own units; the slice comes as a hardened macro
TOP_SYNTH_RTL := rtl/smf_pkg.sv rtl/smf_top.sv rtl/smf_reset_control.sv rtl/smf_sync.sv \
  rtl/smf_apb_slave.sv rtl/smf_registers.sv rtl/smf_descriptor_port.sv rtl/smf_barriers.sv \
  rtl/smf_walker.sv rtl/smf_step_issue.sv rtl/smf_fill_port.sv rtl/smf_fill_mirror.sv rtl/smf_operand_port.sv \
  rtl/smf_xbar_source.sv rtl/smf_xbar_tap.sv rtl/smf_clock_gate.sv
TOP_SYNTH = $(SYNTH_EXE) $(PROJECT)/tools/top_synth.tcl

# Slice views
# The abstract and one timing view a corner, from the slice's own build.
SLICE_VIEWS ?= $(BUILD)/smf_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/smf_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/smf_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/smf_slice_fast.lib
SLICE_GDS ?= $(SLICE_VIEWS)/smf_slice.gds
TOP_SLICE_VIEWS := $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)

TOP_ORFS := $(TOP)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/smf_top/base
TOP_FLOORPLAN := $(TOP)/floorplan
TOP_FLOW = $(PIN) $(FLOW) DESIGN_CONFIG=$(PROJECT)/flow/top/config.mk WORK_HOME=$(TOP_ORFS) \
           FLOORPLAN_DIR=$(TOP_FLOORPLAN) SLICE_LEF=$(abspath $(SLICE_LEF)) \
           SLICE_LIB_SLOW=$(abspath $(SLICE_LIB_SLOW)) SLICE_LIB_FAST=$(abspath $(SLICE_LIB_FAST)) \
           SLICE_GDS=$(abspath $(SLICE_GDS)) ROUTER_SETTINGS=$(PROJECT)/tools/router_settings.tcl

.PHONY: top top-views top-synth top-floorplan top-place top-report top-m6-budget top-cts top-grt top-route \
  top-timing-eco top-vt-eco top-final top-handoff top-image
top: top-report top-m6-budget

# Check that the slice views exist
top-views:
	@for view in $(TOP_SLICE_VIEWS); do \
	  if [ ! -f $$view ]; then echo "top: slice view $$view is missing; build the slice first"; exit 1; fi; \
	done

# Synthesis
top-synth: $(TOP)/synth/smf_top.v

$(TOP)/synth.hash: FORCE | top-views
	$(call update_hash,$@,$(TOP_SYNTH_RTL) $(TOP_SDC) $(SLICE_LIB_SLOW) $(SLICE_LEF) tools/synth.tcl \
	  tools/top_synth.tcl tools/flow.mk,$(TOP_VT) $(SYNTH_EXE))

$(TOP)/synth/smf_top.v: $(TOP)/synth.hash
	$(call need,SYNTH_EXE,synthesis)
	@echo "top synthesis: $(words $(TOP_SYNTH_RTL)) RTL files, slice views from $(SLICE_VIEWS)"
	@mkdir -p $(TOP)/synth
	SLICE_LIB=$(abspath $(SLICE_LIB_SLOW)) SLICE_LEF=$(abspath $(SLICE_LEF)) SDC_MODE=func \
	$(PIN) $(TOP_SYNTH) -top smf_top -out $(TOP)/synth -sdc $(TOP_SDC) -reset "core_rst_n apb_rst_n" \
	  -macros smf_slice -vt "$(TOP_VT)" -threads $(THREADS) $(TOP_SYNTH_RTL) \
	  2>&1 | tee $(TOP)/synth/synth.log

# Floorplan: outline, slices, pins, regions, taps, grid and the scan swap
top-floorplan: $(TOP)/2_floorplan.odb

TOP_FLOORPLAN_INPUTS := $(TOP)/synth/smf_top.v $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) \
  flow/top/config.mk flow/common.mk flow/top/floorplan.py flow/top/floorplan.tcl flow/scan_swap.tcl flow/top/pdn.tcl \
  flow/top/fastroute.tcl flow/top/layer_rc.tcl flow/write_def.tcl tools/flow.mk tools/router_settings.tcl

$(TOP)/floorplan.hash: FORCE | $(TOP)/synth/smf_top.v
	$(call update_hash,$@,$(TOP_FLOORPLAN_INPUTS),$(PNR_EXE))

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.hash
	$(call need,PNR_EXE,the floorplan)
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP_RESULTS)
	$(PYTHON) flow/top/floorplan.py --slice-lef $(SLICE_LEF) --out $(TOP_FLOORPLAN)
	cp $(TOP)/synth/smf_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP)/2_floorplan.sdc
	$(call stage_def,$(TOP_FLOW),$(TOP_RESULTS),$(TOP),2_floorplan,2_def)
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# Placement: port buffers, timing-driven global placement at both corners,
# scan stitch, repair and legalization
top-place: $(TOP)/3_place.odb

TOP_PLACE_INPUTS := $(TOP)/2_floorplan.odb flow/top/config.mk flow/common.mk flow/top/layer_rc.tcl flow/top/fastroute.tcl \
  flow/top/before_global_place.tcl flow/top/port_buffers.tcl flow/top/placement_latency.tcl \
  flow/top/after_global_place.tcl flow/top/after_resize.tcl flow/top/after_detail_place.tcl flow/top/channel_cells.tcl \
  flow/top/channel_chains.tcl flow/top/source_bits.tcl flow/top/channel_sites.tcl \
  flow/top/scan_stitch.tcl flow/scan_chain.tcl flow/top/join_regions.tcl flow/top/tap_bits.tcl \
  tools/flow.mk

$(TOP)/place.hash: FORCE | $(TOP)/2_floorplan.odb
	$(call update_hash,$@,$(TOP_PLACE_INPUTS),$(PNR_EXE))

$(TOP)/3_place.odb: $(TOP)/place.hash
	$(call need,PNR_EXE,placement)
	rm -f $(TOP_RESULTS)/3_*
	$(TOP_FLOW) do-place
	cp $(TOP_RESULTS)/3_place.sdc $(TOP)/3_place.sdc
	$(call stage_def,$(TOP_FLOW),$(TOP_RESULTS),$(TOP),3_place,3_def)
	cp $(TOP_RESULTS)/3_place.odb $@

# Placement report: cells, timing at both corners, the paths of the known risks
top-report: $(TOP)/3_place.rpt

$(TOP)/3_place.rpt: $(TOP)/3_place.odb flow/top/report_stage.tcl flow/stage_report.tcl flow/top/placement_latency.tcl
	$(call stage_report,$(TOP_FLOW),flow/top/report_stage.tcl,3_place,3_report,$@.new)
	mv $@.new $@

# M6 track budget over the slices
top-m6-budget: $(TOP)/m6_budget.txt

$(TOP)/m6_budget.txt: $(TOP)/3_place.odb scripts/m6_budget.py
	$(PYTHON) scripts/m6_budget.py --def $(TOP)/3_place.def --slice-lef $(SLICE_LEF) \
	  --geometry $(TOP_FLOORPLAN)/geometry.tcl | tee $@.new
	mv $@.new $@

# Clock tree: the tree against the slices' insertion, repair after it
top-cts: $(TOP)/4_cts.odb

$(TOP)/cts.hash: FORCE | $(TOP)/3_place.odb
	$(call update_hash,$@,$(TOP)/3_place.odb $(TOP_SDC) flow/top/config.mk flow/common.mk flow/top/cts_pre.tcl \
	  flow/top/channel_sites.tcl flow/top/clock_trunk.tcl flow/top/clock_balance.tcl flow/top/cts_post.tcl flow/top/tap_nets.tcl flow/top/join_regions.tcl flow/top/channel_cells.tcl tools/flow.mk,$(PNR_EXE))

$(TOP)/4_cts.odb: $(TOP)/cts.hash
	$(call need,PNR_EXE,the clock tree)
	rm -f $(TOP_RESULTS)/4_*
	$(TOP_FLOW) do-cts
	$(call stage_def,$(TOP_FLOW),$(TOP_RESULTS),$(TOP),4_cts,4_def)
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP)/4_cts.sdc
	$(call stage_report,$(TOP_FLOW),flow/top/report_stage.tcl,4_cts,4_report,$(TOP)/4_cts.rpt)
	cp $(TOP_RESULTS)/4_cts.odb $@

# Routing: global route, repair, detailed route, filler cells
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb

$(TOP)/route.hash: FORCE | $(TOP)/4_cts.odb
	$(call update_hash,$@,$(TOP)/4_cts.odb flow/top/config.mk flow/common.mk flow/top/fastroute.tcl tools/flow.mk,$(PNR_EXE))

$(TOP)/5_1_grt.odb: $(TOP)/route.hash
	$(call need,PNR_EXE,global routing)
	rm -f $(TOP_RESULTS)/5_*
	$(TOP_FLOW) do-5_1_grt
	$(call stage_report,$(TOP_FLOW),flow/top/report_stage.tcl,5_1_grt,5_1_report,$(TOP)/5_1_grt.rpt)
	cp $(TOP_RESULTS)/5_1_grt.odb $@

# Detailed routing, then timing repair on the extracted routes as an ECO
# on the routed database, before the fill cells. Three rounds then repair
# on parasitics that OpenROAD extracts from the routed DEF, as sign-off
# does, since the router's own extraction read the long nets faster, and a
# fourth mends the limits of the nets that they routed again. A fifth
# routes again the nets that the fourth left over the slew limit round a
# detour.
TOP_REPAIR := $(TOP)/repair
TOP_EXTRACT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(SLICE_LEF))
OPENROAD_OPEN ?= openroad

$(TOP)/5_route.odb: $(TOP)/5_1_grt.odb tools/routed_repair.tcl flow/cut_resistance.tcl flow/top/extract.tcl \
  flow/top/spef_repair.tcl flow/top/unbuffer_holds.tcl flow/top/spef_reroute.tcl flow/top/detours.tcl flow/top/tap_nets.tcl flow/route_clean.tcl
	$(call need,PNR_EXE,detailed routing)
	$(TOP_FLOW) do-5_2_route
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT)/tools/routed_repair.tcl RUN_LOG_NAME_STEM=5_2_repair
	mkdir -p $(TOP_REPAIR)
	for round in 1 2 3 4 5; do \
	  $(TOP_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/write_def.tcl RUN_LOG_NAME_STEM=5_2_def_$$round \
	    DB_IN=$(TOP_RESULTS)/5_2_route.odb DEF_OUT=$(TOP_REPAIR)/5_2_route.def || exit 1; \
	  EXTRACT_LEFS='$(TOP_EXTRACT_LEFS)' EXTRACT_DEF=$(TOP_REPAIR)/5_2_route.def EXTRACT_SPEF=$(TOP_REPAIR)/5_2_route.spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    $(PIN) $(OPENROAD_OPEN) -no_splash -no_init -threads $(THREADS) -exit flow/top/extract.tcl \
	    > $(TOP_REPAIR)/extract_$$round.log 2>&1 || { tail -20 $(TOP_REPAIR)/extract_$$round.log; exit 1; }; \
	  script=$$([ $$round = 5 ] && echo spef_reroute || echo spef_repair); \
	  REPAIR_SPEF=$(TOP_REPAIR)/5_2_route.spef \
	    SPEF_LIMITS_ONLY=$$([ $$round = 4 ] && echo 1 || echo 0) \
	    $(TOP_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/top/$$script.tcl RUN_LOG_NAME_STEM=5_2_$${script}_$$round || exit 1; \
	done
	$(TOP_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_def,$(TOP_FLOW),$(TOP_RESULTS),$(TOP),5_route,5_def)
	cp $(TOP_RESULTS)/5_route.odb $@

# Timing ECO on the routed and filled database, on parasitics extracted
# from it, for the misses that the repair rounds leave
TOP_ECO := $(TOP)/timing_eco
top-timing-eco: $(TOP)/5_eco.odb

$(TOP)/5_eco.odb: $(TOP)/5_route.odb flow/top/timing_eco.tcl flow/top/unbuffer_holds.tcl flow/top/extract.tcl flow/route_clean.tcl
	$(call need,PNR_EXE,the timing ECO)
	mkdir -p $(TOP_ECO)
	cp $(TOP)/5_route.odb $(TOP_RESULTS)/5_route.odb
	EXTRACT_LEFS='$(TOP_EXTRACT_LEFS)' EXTRACT_DEF=$(TOP)/5_route.def EXTRACT_SPEF=$(TOP_ECO)/5_route.spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(PIN) $(OPENROAD_OPEN) -no_splash -no_init -threads $(THREADS) -exit flow/top/extract.tcl \
	  > $(TOP_ECO)/extract.log 2>&1 || { tail -20 $(TOP_ECO)/extract.log; exit 1; }
	ECO_SPEF=$(TOP_ECO)/5_route.spef TIMING_ECO_SETUP_MARGIN=5 TIMING_ECO_HOLD_MARGIN=-2 TIMING_ECO_HOLD_KEEP=1.5 TIMING_ECO_SLEW_LIMIT=300 $(TOP_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/top/timing_eco.tcl RUN_LOG_NAME_STEM=5_4_timing_eco
	cp $(TOP_RESULTS)/5_route.odb $@

# Flavour swaps on the routed database, for the skew and port budgets that
# flat timing across both levels reads (flow/top/vt_eco.tcl). The stages
# from here on, and the ECO revision's, read the kit's RVT and SLVT
# abstracts, Liberty and layouts beside the LVT ones; the stages before
# never see them, so their cells stay LVT.
TOP_VT_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_VT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
top_vt_libs = $(foreach vt,RVT SLVT,$(foreach kind,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz)
# Fill placement matches each free gap to its neighbours' flavour, so it
# takes the fill and decap cells of all three.
TOP_VT_FILL_CELLS := $(foreach vt,L R SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
TOP_VT_FLOW_VARS = FILL_CELLS='$(TOP_VT_FILL_CELLS)' MACRO_LIBS_SLOW='$(abspath $(SLICE_LIB_SLOW)) $(call top_vt_libs,SS)' \
  MACRO_LIBS_FAST='$(abspath $(SLICE_LIB_FAST)) $(call top_vt_libs,FF)' \
  ADDITIONAL_LEFS='$(abspath $(SLICE_LEF)) $(TOP_VT_LEFS)' ADDITIONAL_GDS='$(abspath $(SLICE_GDS)) $(TOP_VT_GDS)'
TOP_VT_FLOW = $(TOP_FLOW) $(TOP_VT_FLOW_VARS)
# The views' list, with KIT_CORNER for the kit's name of each corner
TOP_VT_VIEW_LIBS = $(call top_vt_libs,KIT_CORNER)
# Delay buffers that become RVT ahead of each clock gate. The project's
# clock skew check on the layout of 6d0b1fd, before this stage, found the
# registers behind u_xbar_copy6/u_gate_b up to 5.8 ps beyond 47.2 ps before
# the flat mean (at TT; 5.6 ps at FF), those behind the gates of
# u_xbar_copy7 0.1 ps beyond it at FF, and those behind
# u_xbar_copy6/u_gate_a 1.0 ps inside it at FF. An RVT BUFx2 here adds
# about 2 ps at FF, 3.5 ps at TT and 6 ps at SS. The setup margin on input paths covers the 9.9 ps by which
# flat timing read the descriptor decode's worst input path below the top
# on its slices' views, and 5 ps beside.
TOP_VT_ECO_VARS := VT_ECO_CLOCK_DELAYS='u_xbar_copy6/u_gate_b/u_cell 5 u_xbar_copy6/u_gate_a/u_cell 2 \
  u_xbar_copy7/u_gate_a/u_cell 3 u_xbar_copy7/u_gate_b/u_cell 3' VT_ECO_PORT_MARGIN=15 VT_ECO_HOLD_FLOOR=3

top-vt-eco: $(TOP)/5_vt.odb

$(TOP)/5_vt.odb: $(TOP)/5_eco.odb flow/top/vt_eco.tcl flow/top/extract.tcl flow/write_def.tcl
	$(call need,PNR_EXE,the flavour ECO)
	mkdir -p $(TOP_ECO)
	cp $(TOP)/5_eco.odb $(TOP_RESULTS)/5_eco.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/write_def.tcl RUN_LOG_NAME_STEM=5_5_def \
	  DB_IN=$(TOP_RESULTS)/5_eco.odb DEF_OUT=$(TOP_ECO)/5_eco.def
	EXTRACT_LEFS='$(TOP_EXTRACT_LEFS)' EXTRACT_DEF=$(TOP_ECO)/5_eco.def EXTRACT_SPEF=$(TOP_ECO)/5_eco.spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(PIN) $(OPENROAD_OPEN) -no_splash -no_init -threads $(THREADS) -exit flow/top/extract.tcl \
	  > $(TOP_ECO)/extract_5_eco.log 2>&1 || { tail -20 $(TOP_ECO)/extract_5_eco.log; exit 1; }
	VT_ECO_SPEF=$(TOP_ECO)/5_eco.spef VT_ECO_LEFS='$(TOP_VT_LEFS)' $(TOP_VT_ECO_VARS) \
	  $(TOP_VT_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/top/vt_eco.tcl RUN_LOG_NAME_STEM=5_5_vt_eco
	cp $(TOP_RESULTS)/5_vt.odb $@

# Final: report, DEF, netlist and GDS with the slices merged in
top-final: $(TOP)/6_final.gds

$(TOP)/6_final.gds: $(TOP)/5_vt.odb $(SLICE_GDS) scripts/gds_dates.py
	$(call need,PNR_EXE,the final stage)
	rm -f $(TOP_RESULTS)/6_*
	cp $(TOP)/5_vt.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_VT_FLOW) do-finish
	$(TOP_VT_FLOW) do-gds
	for file in 6_final.def 6_final.v 6_final.sdc 6_final.odb; do cp $(TOP_RESULTS)/$$file $(TOP)/$$file; done
	$(call stage_report,$(TOP_VT_FLOW),flow/top/report_stage.tcl,6_final,6_report,$(TOP)/6_final.rpt)
	cp $(TOP_RESULTS)/6_final.gds $@
	$(PYTHON) scripts/gds_dates.py $@

# Hand-off views, written as the slice's
TOP_VIEWS := $(TOP)/views
top-handoff: $(TOP_VIEWS)/smf_top.gds

$(TOP_VIEWS)/smf_top.gds: $(TOP)/6_final.gds flow/write_views.tcl flow/cut_resistance.tcl $(TOP_SDC)
	$(call write_views,$(TOP_VIEWS),smf_top,$(TOP_SDC),top-handoff,$(TOP_VT_FLOW),$(TOP),$(abspath $(SLICE_VIEWS))/smf_slice_CORNER.lib $(TOP_VT_VIEW_LIBS))

# Layout picture
top-image: $(TOP)/smf_top.png

$(TOP)/smf_top.png: $(TOP)/6_final.gds flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen DEF_IN=$(TOP)/6_final.def IMAGE_OUT=$@ IMAGE_RESOLUTION=0.5 \
	  LEF_FILES='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SLICE_LEFS) $(SLICE_LEF)' \
	  $(PIN) openroad -no_splash -exit flow/save_image.tcl
