# ECO revision

# The committed RTL and testbench are the base revision and stay as they
# are. The ECO revision is a copy of rtl/, tb/ and designs/ with the patches
# of eco/ applied, the slice's first, then the top's and the testbench's.
# The copy is taken from a commit where there is one (ECO_BASE_COMMIT, the
# last by default), so that edits not yet committed stay out of it, and so
# that the patches can be applied to the commit that a routed base was
# built from.
ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := $(sort $(wildcard eco/slice/*.patch)) $(sort $(wildcard eco/top/*.patch)) \
  $(sort $(wildcard eco/tb/*.patch))
ECO_DESIGNS := $(ECO)/designs
ECO_BASE_COMMIT ?= HEAD
ECO_COMMIT := $(shell git rev-parse --verify -q '$(ECO_BASE_COMMIT)^{commit}' 2>/dev/null)
# The copy is redone when the commit's sources change, not at every commit
ECO_TREES := $(if $(ECO_COMMIT),$(shell git rev-parse $(ECO_COMMIT):rtl $(ECO_COMMIT):tb $(ECO_COMMIT):designs))

.PHONY: eco-source eco-model eco-bench

# Patched copy, the ECO model's vectors and the design descriptions
eco-source: $(ECO_SOURCE)/applied

$(ECO)/source.hash: FORCE
	$(call update_hash,$@,$(ECO_PATCHES) model/smf_model.py scripts/eco_design.py \
	  $(if $(ECO_COMMIT),,$(wildcard rtl/*.sv tb/*.sv tb/*.svh designs/*.json)),$(ECO_TREES))

$(ECO_SOURCE)/applied: $(ECO)/source.hash
	rm -rf $(ECO_SOURCE) $(ECO_DESIGNS)
	mkdir -p $(ECO_SOURCE)/tests/cases $(ECO_DESIGNS)
	$(if $(ECO_COMMIT),git archive $(ECO_COMMIT) rtl tb designs | tar -x -C $(ECO_SOURCE),cp -r rtl tb designs $(ECO_SOURCE)/)
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $$patch; \
	done
	$(PYTHON) model/smf_model.py --revision eco --vectors $(ECO_SOURCE)/tests/cases/smf_model_vectors.svh
	$(PYTHON) scripts/eco_design.py --source $(ECO_SOURCE) --out $(ECO_DESIGNS) \
	  $(ECO_SOURCE)/designs/smf_slice.json $(ECO_SOURCE)/designs/smf_top.json
	touch $@

# Reference model of the revision
eco-model: $(ECO_SOURCE)/applied
	$(PIN) $(PYTHON) model/smf_model.py --revision eco --self-test \
	  --check-vectors $(ECO_SOURCE)/tests/cases/smf_model_vectors.svh

# Bench runs on the patched RTL
# ECO_SLICE_NETLIST and ECO_TOP_NETLIST put a level's netlist in place of its
# RTL, so the same runs serve the ECO netlists. The cell models come last,
# because their timescale would otherwise carry over to the bench.
ECO_RUNS ?= eco_arbiter eco_flag workload patterns transpose collide barriers reset_core reset_apb apb \
  descriptors
ECO_PERIOD_NS ?= 0.943
ECO_SLICE_NETLIST ?=
ECO_TOP_NETLIST ?=
ECO_SLICE_FILES := smf_clock_gate smf_queue smf_swizzle_address smf_bank_arbiter smf_bank_ram \
  smf_transpose_buffer smf_stage_ram smf_staging smf_slice
ECO_BENCH := $(ECO)/bench

# File list of a build of the bench, from the RTL in the shell's $$rtl. A
# level's netlist takes the place of that level's RTL.
define eco_bench_list
{ echo --timescale 1ns/1ps; echo models/fakeram_256x128.v; echo models/fakeregfile_128x64.v; \
  echo $$rtl/smf_pkg.sv; \
  $(if $(ECO_TOP_NETLIST),{ echo $(ECO_TOP_NETLIST); printf "$$rtl/%s.sv\n" $(ECO_SLICE_FILES); },ls $$rtl/*.sv) \
    | grep -v -e /smf_pkg.sv $(if $(ECO_SLICE_NETLIST),-e /smf_slice.sv); \
  $(if $(ECO_SLICE_NETLIST),echo $(ECO_SLICE_NETLIST);) \
  echo $(ECO_SOURCE)/tb/smf_tb_pkg.sv; echo $(ECO_SOURCE)/tb/smf_tb.sv; \
  echo +incdir+$(ECO_SOURCE)/tb; echo +incdir+$(ECO_SOURCE)/tests/cases; \
  echo $(CHECK_CELLS); }
endef

eco-bench: $(ECO_SOURCE)/applied $(CHECK_CELLS)
	$(call need,SIM_EXE,the bench runs)
	mkdir -p $(ECO_BENCH)
	rtl=$(ECO_SOURCE)/rtl; $(eco_bench_list) > $(ECO_BENCH)/files.f
	@passed=0; failed=0; for run in $(ECO_RUNS); do \
	  log=$(ECO_BENCH)/$$run.log; \
	  $(PIN) $(SIM_RUN) $(ECO_BENCH)/files.f smf_tb +test=$$run +period_ns=$(ECO_PERIOD_NS) > $$log 2>&1 || true; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf '%-12s pass  %s\n' $$run "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    failed=$$((failed + 1)); printf '%-12s FAIL  %s\n' $$run "$$(grep -m1 'BENCH FAIL' $$log || echo "$$last")"; \
	  fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Bad RTL for the ECO runs
# Each case breaks one rule of the ECO revision in the patched copy, and the
# named run must fail on it.
ECO_CASES := eco_three_denials:eco_arbiter eco_count_kept:eco_arbiter eco_toggle:eco_arbiter \
  eco_empty_landing:eco_flag eco_clear_wins:eco_flag eco_flag_kept:eco_flag
.PHONY: eco-bench-cases
eco-bench-cases: $(ECO_SOURCE)/applied $(CHECK_CELLS)
	$(call need,SIM_EXE,the bench runs)
	@passed=0; failed=0; for entry in $(ECO_CASES); do \
	  case=$${entry%%:*}; run=$${entry#*:}; folder=$(ECO)/cases/$$case; rtl=$$folder/rtl; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r $(ECO_SOURCE)/rtl $$rtl; \
	  sed -i -f tests/cases/$$case.sed $$rtl/*.sv; \
	  if diff -rq $(ECO_SOURCE)/rtl $$rtl > /dev/null; then echo "case $$case changes nothing"; exit 1; fi; \
	  $(eco_bench_list) > $$folder/files.f; \
	  echo "case $$case: run $$run must fail"; \
	  $(PIN) $(SIM_RUN) $$folder/files.f smf_tb +test=$$run +period_ns=$(ECO_PERIOD_NS) > $$folder/$$run.log 2>&1 || true; \
	  if grep -q 'BENCH FAIL' $$folder/$$run.log; then \
	    passed=$$((passed + 1)); grep -m1 'BENCH FAIL' $$folder/$$run.log | cut -c1-160 | sed 's/^/  /'; \
	  else \
	    failed=$$((failed + 1)); echo "  the run passed: see $$folder/$$run.log"; \
	  fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Slice: synthesis of the patched RTL
# The same script and settings as the base, so that registers keep their
# names and the changed cones can be found by them.
ECO_SLICE := $(ECO)/slice
ECO_SLICE_RTL = $(addprefix $(ECO_SOURCE)/,$(SLICE_RTL))

.PHONY: eco-slice-synth
eco-slice-synth: $(ECO_SLICE)/synth/smf_slice.v

$(ECO_SLICE)/synth/smf_slice.v: $(ECO_SOURCE)/applied $(SLICE_SDC) tools/synth.tcl
	$(call need,SYNTH_EXE,synthesis)
	mkdir -p $(ECO_SLICE)/synth
	$(PIN) $(SYNTH) -top smf_slice -out $(ECO_SLICE)/synth -sdc $(SLICE_SDC) -reset rst_n \
	  -macros "$(SLICE_MACROS)" -vt "$(SLICE_VT)" -threads $(THREADS) $(ECO_SLICE_RTL) \
	  2>&1 | tee $(ECO_SLICE)/synth/synth.log

# Slice: the patch and the layout stage on the routed base
# ECO_BASE holds the base's build, which is copied and never written.
ECO_BASE ?= $(BUILD)
ECO_SLICE_BASE := $(ECO_BASE)/smf_slice
ECO_SLICE_ORFS := $(ECO_SLICE)/orfs
ECO_SLICE_RESULTS := $(ECO_SLICE_ORFS)/results/asap7/smf_slice/eco
ECO_LIBERTY := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
ECO_SLICE_FLOW = $(PIN) $(FLOW) DESIGN_CONFIG=$(PROJECT)/flow/slice/config.mk WORK_HOME=$(ECO_SLICE_ORFS) \
  FLOW_VARIANT=eco SLICE_OUTLINE=$(ECO_SLICE)/outline.mk DONT_USE_CELLS='$(SLICE_DONT_USE)'

.PHONY: eco-slice-patch eco-slice-layout
eco-slice-patch: $(ECO_SLICE)/patch.eco
eco-slice-layout: $(ECO_SLICE)/6_final.gds

$(ECO_SLICE)/patch.eco: $(ECO_SLICE)/synth/smf_slice.v $(ECO_SLICE_BASE)/6_final.gds scripts/eco_patch.py scripts/netlist.py
	$(PIN) $(PYTHON) scripts/eco_patch.py --routed $(ECO_SLICE_BASE)/6_final.v --synthesized $< \
	  --liberty $(ECO_LIBERTY) --macros $(SLICE_MACROS) --skip-ports scan_out --out $@

# The layout stages are redone when their inputs' content changes, not
# their dates: a patch written again with the same edits, or a base whose
# GDS was merged again, leaves them as they are.
ECO_STAGE_SCRIPTS := flow/eco.tcl flow/eco_edits.tcl flow/route_clean.tcl

$(ECO_SLICE)/layout.hash: FORCE | $(ECO_SLICE)/patch.eco
	$(call update_hash,$@,$(ECO_SLICE)/patch.eco $(ECO_STAGE_SCRIPTS) flow/slice/config.mk flow/common.mk \
	  $(ECO_SLICE_BASE)/6_final.def,$(PNR_EXE))

$(ECO_SLICE)/6_final.gds: $(ECO_SLICE)/layout.hash scripts/gds_dates.py
	$(call need,PNR_EXE,the ECO layout)
	rm -rf $(ECO_SLICE_ORFS)
	mkdir -p $(ECO_SLICE_RESULTS)
	cp $(ECO_SLICE_BASE)/outline.mk $(ECO_SLICE)/outline.mk
	cp $(ECO_SLICE_BASE)/6_final.odb $(ECO_SLICE_RESULTS)/eco_base.odb
	cp $(ECO_SLICE_BASE)/6_final.sdc $(ECO_SLICE_RESULTS)/eco_base.sdc
	ECO_EDITS=$(ECO_SLICE)/patch.eco ECO_SCRIPTS=$(PROJECT)/flow \
	  $(ECO_SLICE_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_SLICE_RESULTS)/eco_base.sdc $(ECO_SLICE_RESULTS)/5_route.sdc
	$(ECO_SLICE_FLOW) do-6_final.sdc do-6_report do-gds
	for file in 6_final.def 6_final.v 6_final.sdc 6_final.odb; do cp $(ECO_SLICE_RESULTS)/$$file $(ECO_SLICE)/$$file; done
	cp $(ECO_SLICE_RESULTS)/6_final.gds $@
	$(PYTHON) scripts/gds_dates.py $@

# Slice: cells against the 1% limit, and equivalence to the patched RTL
# Scan is held off and its outputs are taken off both sides, as for the base.
.PHONY: eco-slice-cells eco-slice-equiv
eco-slice-cells: $(ECO_SLICE)/6_final.gds
	$(PYTHON) scripts/eco_cells.py --level smf_slice --base $(ECO_SLICE_BASE)/6_final.def \
	  --eco $(ECO_SLICE)/6_final.def --list $(ECO_SLICE)/changed_cells.txt

eco-slice-equiv: $(ECO_SLICE)/6_final.gds
	mkdir -p $(ECO_SLICE)/equiv
	DB_IN=$(ECO_SLICE)/6_final.odb NETLIST_OUT=$(ECO_SLICE)/equiv/6_final.v NETLIST_REMOVE_PORTS='scan_out*' \
	  NETLIST_REMOVE_CELLS='TAPCELL* FILLER* DECAP*' \
	  $(ECO_SLICE_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=equiv_netlist
	$(call equiv_run,smf_slice,$(ECO_SLICE)/equiv/6_final,$(ECO_SLICE_RTL),$(ECO_SLICE)/equiv/6_final.v,\
	  $(ECO_SLICE)/synth/stages,clk,scan_en: 0,scan_out,$(SLICE_LIBERTY))

# Slice: hand-off views of the ECO layout, for the top's ECO
ECO_SLICE_VIEWS := $(ECO_SLICE)/views
.PHONY: eco-slice-views
eco-slice-views: $(ECO_SLICE_VIEWS)/smf_slice.gds

$(ECO_SLICE_VIEWS)/smf_slice.gds: $(ECO_SLICE)/6_final.gds flow/write_views.tcl flow/cut_resistance.tcl $(SLICE_SDC)
	$(call write_views,$(ECO_SLICE_VIEWS),smf_slice,$(SLICE_SDC),eco-slice-views,$(ECO_SLICE_FLOW),$(ECO_SLICE),$(SLICE_MACRO_VIEWS))

# Top: synthesis of the patched RTL on the ECO slice's views, the patch and
# the layout stage on the routed base
ECO_TOP := $(ECO)/top
ECO_TOP_BASE := $(ECO_BASE)/smf_top
ECO_TOP_RTL = $(addprefix $(ECO_SOURCE)/,$(TOP_SYNTH_RTL))
ECO_TOP_ORFS := $(ECO_TOP)/orfs
ECO_TOP_RESULTS := $(ECO_TOP_ORFS)/results/asap7/smf_top/eco
ECO_TOP_SLICE_VIEWS := SLICE_LEF=$(abspath $(ECO_SLICE_VIEWS))/smf_slice.lef \
  SLICE_LIB_SLOW=$(abspath $(ECO_SLICE_VIEWS))/smf_slice_slow.lib \
  SLICE_LIB_FAST=$(abspath $(ECO_SLICE_VIEWS))/smf_slice_fast.lib SLICE_GDS=$(abspath $(ECO_SLICE_VIEWS))/smf_slice.gds
# The routed base holds RVT and SLVT cells from its flavour ECO, so every
# stage here reads those flavours beside the LVT ones, as the base's last
# stages do.
ECO_TOP_FLOW = $(PIN) $(FLOW) DESIGN_CONFIG=$(PROJECT)/flow/top/config.mk WORK_HOME=$(ECO_TOP_ORFS) \
  FLOW_VARIANT=eco FLOORPLAN_DIR=$(ECO_TOP)/floorplan $(ECO_TOP_SLICE_VIEWS) \
  ROUTER_SETTINGS=$(PROJECT)/tools/router_settings.tcl FILL_CELLS='$(TOP_VT_FILL_CELLS)' \
  MACRO_LIBS_SLOW='$(abspath $(ECO_SLICE_VIEWS))/smf_slice_slow.lib $(call top_vt_libs,SS)' \
  MACRO_LIBS_FAST='$(abspath $(ECO_SLICE_VIEWS))/smf_slice_fast.lib $(call top_vt_libs,FF)' \
  ADDITIONAL_LEFS='$(abspath $(ECO_SLICE_VIEWS))/smf_slice.lef $(TOP_VT_LEFS)' \
  ADDITIONAL_GDS='$(abspath $(ECO_SLICE_VIEWS))/smf_slice.gds $(TOP_VT_GDS)'

# The top's ECO repairs on global routes with margins (slew in percent,
# setup in ps), since its nets cross the control strip, where the estimate
# read two slews 2 to 6% and a setup path 4 ps better than extraction; and
# the repair may buffer the base's nets that the patch gave new loads. New
# loads on a base net whose driver has less setup slack than its margin go
# behind a buffer of their own, since the base's drivers keep their sizes.
# That margin is the base's last repair margin, 25 ps on the same
# parasitics, and 5 ps for the new loads, which those parasitics lack.
# The route's detours of base nets are routed again at the top, where the
# ECO's cells stand beside the crossbar's tap 0.
ECO_TOP_MARGINS := ECO_SLEW_MARGIN=30 ECO_SETUP_MARGIN=20 ECO_ISOLATE_MARGIN=30 ECO_REROUTE_DETOURS=1
# The base's parasitics at the slow corner, extracted with its hand-off views
ECO_TOP_BASE_SPEF = $(abspath $(ECO_TOP_BASE))/views/smf_top_slow.spef

.PHONY: eco-top-synth eco-top-patch eco-top-layout
eco-top-synth: $(ECO_TOP)/synth/smf_top.v
eco-top-patch: $(ECO_TOP)/patch.eco
eco-top-layout: $(ECO_TOP)/6_final.gds

$(ECO_TOP)/synth.hash: FORCE | $(ECO_SOURCE)/applied $(ECO_SLICE_VIEWS)/smf_slice.gds
	$(call update_hash,$@,$(ECO_TOP_RTL) $(ECO_SLICE_VIEWS)/smf_slice_slow.lib $(ECO_SLICE_VIEWS)/smf_slice.lef \
	  $(TOP_SDC) tools/synth.tcl tools/top_synth.tcl,$(SYNTH_EXE) $(TOP_VT))

$(ECO_TOP)/synth/smf_top.v: $(ECO_TOP)/synth.hash
	$(call need,SYNTH_EXE,synthesis)
	mkdir -p $(ECO_TOP)/synth
	SLICE_LIB=$(abspath $(ECO_SLICE_VIEWS))/smf_slice_slow.lib SLICE_LEF=$(abspath $(ECO_SLICE_VIEWS))/smf_slice.lef \
	SDC_MODE=func $(PIN) $(TOP_SYNTH) -top smf_top -out $(ECO_TOP)/synth -sdc $(TOP_SDC) -reset "core_rst_n apb_rst_n" \
	  -macros smf_slice -vt "$(TOP_VT)" -threads $(THREADS) $(ECO_TOP_RTL) 2>&1 | tee $(ECO_TOP)/synth/synth.log

$(ECO_TOP)/patch.eco: $(ECO_TOP)/synth/smf_top.v $(ECO_TOP_BASE)/6_final.gds scripts/eco_patch.py scripts/netlist.py
	$(PIN) $(PYTHON) scripts/eco_patch.py --routed $(ECO_TOP_BASE)/6_final.v --synthesized $< \
	  --liberty $(ECO_LIBERTY) $(call top_vt_libs,SS) $(ECO_SLICE_VIEWS)/smf_slice_slow.lib --macros $(SLICE_MACROS) smf_slice \
	  --skip-ports scan_out --out $@

$(ECO_TOP)/layout.hash: FORCE | $(ECO_TOP)/patch.eco $(ECO_TOP_BASE)/views/smf_top.gds
	$(call update_hash,$@,$(ECO_TOP)/patch.eco $(ECO_STAGE_SCRIPTS) flow/top/config.mk flow/common.mk \
	  $(ECO_TOP_BASE)/6_final.def $(ECO_SLICE)/6_final.def $(ECO_TOP_BASE_SPEF),$(PNR_EXE) $(ECO_TOP_MARGINS))

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/layout.hash scripts/gds_dates.py
	$(call need,PNR_EXE,the ECO layout)
	rm -rf $(ECO_TOP_ORFS)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP)/floorplan
	cp -r $(ECO_TOP_BASE)/floorplan/. $(ECO_TOP)/floorplan/
	cp $(ECO_TOP_BASE)/6_final.odb $(ECO_TOP_RESULTS)/eco_base.odb
	cp $(ECO_TOP_BASE)/6_final.sdc $(ECO_TOP_RESULTS)/eco_base.sdc
	cp $(ECO_TOP_BASE)/6_final.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	ECO_EDITS=$(ECO_TOP)/patch.eco ECO_SCRIPTS=$(PROJECT)/flow $(ECO_TOP_MARGINS) ECO_BASE_SPEF=$(ECO_TOP_BASE_SPEF) \
	  $(ECO_TOP_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ECO_TOP_FLOW) do-6_final.sdc do-6_report do-gds
	for file in 6_final.def 6_final.v 6_final.sdc 6_final.odb; do cp $(ECO_TOP_RESULTS)/$$file $(ECO_TOP)/$$file; done
	cp $(ECO_TOP_RESULTS)/6_final.gds $@
	$(PYTHON) scripts/gds_dates.py $@

# Top: hand-off views of the ECO layout
# As for the base top, with the ECO slice's timing views under the slices.
ECO_TOP_VIEWS := $(ECO_TOP)/views
.PHONY: eco-top-views
eco-top-views: $(ECO_TOP_VIEWS)/smf_top.gds

$(ECO_TOP_VIEWS)/smf_top.gds: $(ECO_TOP)/6_final.gds flow/write_views.tcl flow/cut_resistance.tcl $(TOP_SDC)
	$(call write_views,$(ECO_TOP_VIEWS),smf_top,$(TOP_SDC),eco-top-views,$(ECO_TOP_FLOW),$(ECO_TOP),$(abspath $(ECO_SLICE_VIEWS))/smf_slice_CORNER.lib $(TOP_VT_VIEW_LIBS))

# Top: cells against the 1% limit
.PHONY: eco-top-cells
eco-top-cells: $(ECO_TOP)/6_final.gds
	$(PYTHON) scripts/eco_cells.py --level smf_top --base $(ECO_TOP_BASE)/6_final.def \
	  --eco $(ECO_TOP)/6_final.def --list $(ECO_TOP)/changed_cells.txt

# Top: equivalence of the ECO netlist to the patched RTL, with the slices
# compared at their pins, in two proofs: the RTL against the ECO synthesis,
# then that synthesis against the ECO netlist, register by register. Taken
# in one step, with the crossbar's repeaters and the clock tree, the check
# found no answer in 45 minutes. The synthesis keeps scan_out as an output
# tied low, which the layout's netlist leaves out, so it becomes a wire in
# the copy. Both resets are named, because the reset synchronizers' flops
# power up free and the ports follow them.
ECO_TOP_LIBERTY := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) $(call top_vt_libs,SS) \
  $(ECO_SLICE_VIEWS)/smf_slice_slow.lib
ECO_TOP_EQUIV_JOB := control_rule: off; reset: {core_rst_n: 0, apb_rst_n: 0}; reset_cycles: 8; \
  unset_registers: chosen_after_reset
.PHONY: eco-top-equiv
eco-top-equiv: $(ECO_TOP)/6_final.gds
	mkdir -p $(ECO_TOP)/equiv
	DB_IN=$(ECO_TOP)/6_final.odb NETLIST_OUT=$(ECO_TOP)/equiv/6_final.v NETLIST_REMOVE_PORTS='scan_out*' \
	  NETLIST_REMOVE_CELLS='TAPCELL* FILLER* DECAP*' \
	  $(ECO_TOP_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=equiv_netlist
	awk '/^module smf_top\(/ { top = 1 } top && /, scan_out\);/ { sub(/, scan_out\);/, ");") } \
	  top && /output \[9:0\] scan_out;/ { sub(/output/, "wire"); top = 0 } { print }' \
	  $(ECO_TOP)/synth/smf_top.v > $(ECO_TOP)/equiv/synth.v
	$(call equiv_run,smf_top,$(ECO_TOP)/equiv/synth,$(ECO_TOP_RTL),$(ECO_TOP)/equiv/synth.v,\
	  $(ECO_TOP)/synth/stages,core_clk apb_clk,scan_en: 0,scan_out,$(ECO_TOP_LIBERTY),$(ECO_TOP_EQUIV_JOB))
	$(call equiv_pair,smf_top,$(ECO_TOP)/equiv/6_final,$(ECO_TOP)/equiv/synth.v,$(ECO_TOP)/equiv/6_final.v,\
	  core_clk apb_clk,scan_en: 0,$(ECO_TOP_LIBERTY),control_rule: off)

# Both levels
.PHONY: eco
eco: eco-bench eco-slice-cells eco-slice-equiv eco-top-cells eco-top-equiv

# Hand-off views of both levels in both revisions
# The base top checks that the slice's views exist instead of depending on
# them, so the targets are listed in build order and must run without -j.
.PHONY: handoff
handoff: slice-views top-handoff eco-slice-views eco-top-views

# Whole sign-off of both ECO levels, the slice first, since the top's run
# needs the slice's to have passed on the same GDS. Each verdict is also
# written to ECO_SIGNOFF_RESULTS as a line of the summary, which make signoff
# points at its own.
ECO_SIGNOFF_OUT := $(ECO)/signoff
ECO_SIGNOFF_RESULTS := $(ECO_SIGNOFF_OUT)/results
ECO_SIGNOFF_DESIGNS := smf_slice-eco smf_top-eco
.PHONY: eco-signoff
eco-signoff:
	$(MAKE) --no-print-directory eco-slice-views eco-top-layout
	rm -rf $(ECO_SIGNOFF_OUT)
	mkdir -p $(ECO_SIGNOFF_OUT)
	@for design in $(ECO_SIGNOFF_DESIGNS); do \
	  echo "sign-off of $$design"; \
	  $(SIGNOFF) run signoff/$$design.toml $(SIGNOFF_RUN_ARGS) -D eco=$(ECO) -D base=$(ECO_BASE) \
	    $$([ $$design = smf_top-eco ] && echo -D slice_views=$(ECO_SLICE_VIEWS)) \
	    --out $(ECO_SIGNOFF_OUT)/$$design > $(ECO_SIGNOFF_OUT)/$$design.log 2>&1 || true; \
	  verdict=$$(grep -oE '^SIGNOFF [A-Z]+' $(ECO_SIGNOFF_OUT)/$$design.log | tail -1); \
	  echo "$$design|$${verdict:-no verdict}" >> $(ECO_SIGNOFF_RESULTS); \
	  echo "  $${verdict:-no verdict}: see $(ECO_SIGNOFF_OUT)/$$design.log"; \
	done

# Own checks of the ECO revision
# Each runs the base's target of the same name on the ECO's netlists, layouts
# and sign-off folders, and writes to build/checks/eco. The slice floorplan
# check and the strip utilization have no ECO run: an ECO keeps the base's
# outline, pins and placement frozen, and its few added cells move a
# utilization by far less than the two points that the checks allow.
ECO_CHECKS := scan-shift-slice scan-shift-top xcheck flat-timing clock-skew slvt-share
ECO_CHECK_SETTINGS := CHECK_OUT=$(CHECKS)/eco CHECK_SLICE=$(ECO_SLICE) CHECK_TOP=$(ECO_TOP) \
  CHECK_SLICE_SIGNOFF=$(ECO_SIGNOFF_OUT)/smf_slice-eco CHECK_TOP_SIGNOFF=$(ECO_SIGNOFF_OUT)/smf_top-eco \
  CHECK_SOURCE=$(ECO_SOURCE)

.PHONY: $(addprefix eco-,$(ECO_CHECKS))
$(addprefix eco-,$(ECO_CHECKS)): eco-%:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_SETTINGS)

eco-xcheck: $(ECO_SOURCE)/applied
