# Sign-off and the project's own checks

CHECKS := $(BUILD)/checks
comma := ,
SIGNOFF_OUT := $(BUILD)/signoff
TOP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/smf_top.json"))["files"]))')
STD_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: signoff checks-cases bench-cases bench-ready-case scan-shift scan-shift-slice scan-shift-top scan-shift-case \
  xcheck xcheck-case xcheck-ready-case flat-timing flat-timing-case clock-skew clock-skew-case slvt-share \
  slvt-share-case strip-utilization strip-utilization-case

# Bad inputs
# Each case hands a check a broken input, which it must fail with the reason
# given. Arguments: case name, command, reason.
define expect_failure
	@echo "case $(1): the check must fail on '$(3)'"
	@if $(2) > $(CHECKS)/case_$(1).log 2>&1; then echo "  it passed: see $(CHECKS)/case_$(1).log"; exit 1; fi
	@grep '^FAILED' $(CHECKS)/case_$(1).log | head -4 | cut -c1-160 | sed 's/^/  /'
	@grep -q "^FAILED.*$(3)" $(CHECKS)/case_$(1).log || { echo "  no failure for '$(3)'"; exit 1; }
	@echo "1 passed, 0 failed"
endef

checks-cases: bench-cases bench-ready-case scan-shift-case xcheck-case xcheck-ready-case flat-timing-case \
  clock-skew-case slvt-share-case strip-utilization-case

$(CHECKS):
	mkdir -p $@

# Bench bad inputs
# Each +break bends the bench's own stimulus, and the run must fail first with
# the message given. The cases share one build. Arguments: break, run, message.
BENCH_CASE := $(CHECKS)/bench_case

define bench_failure
	@echo "case +break=$(1): the $(2) run must fail on '$(3)'"
	@if BUILD=$(BENCH_CASE) BENCH_CPUS=$(CPUS) FLOW_HOME=$(FLOW_HOME) BENCH_ARGS=+break=$(1) tb/run_bench.sh $(2) \
	    > $(CHECKS)/case_break_$(1).log 2>&1; then echo "  it passed: see $(CHECKS)/case_break_$(1).log"; exit 1; fi
	@cat $(BENCH_CASE)/$(2).log >> $(CHECKS)/case_break_$(1).log 2>/dev/null || true
	@grep -m1 '^BENCH FAIL [0-9]' $(CHECKS)/case_break_$(1).log | sed 's/^/  /' || true
	@grep -m1 '^BENCH FAIL [0-9]' $(CHECKS)/case_break_$(1).log | grep -qF '$(3)' || \
	  { echo "  the first failure is not '$(3)': see $(CHECKS)/case_break_$(1).log"; exit 1; }
endef

bench-cases: | $(CHECKS)
	$(call bench_failure,tile_early,barrier_reuse,producer rule: TILE on barrier 0 accepted before the ARM of its phase)
	$(call bench_failure,fill_early,barrier_reuse,producer rule: fill of row 600 on barrier 0 accepted before its ARM)
	$(call bench_failure,arm_early,barrier_reuse,producer rule: ARM on barrier 0 accepted while bar_phase[0] still shows its previous phase open)
	$(call bench_failure,tile_late,barrier_reuse,producer rule: TILE of phase 0 on barrier 0 accepted after the ARM of phase 1)
	$(call bench_failure,tile_order,barrier_reuse,producer rule: TILE of phase 0 on barrier 0 accepted after a TILE of phase 1)
	$(call bench_failure,ready,credit_release,engine: credit on A returned in a cycle where opa_ready is 0)
	$(call bench_failure,no_contention,transpose_change,A change: no bank contention at the mode change of A)
	@echo "7 passed, 0 failed"

# Bench bad inputs in the RTL
# A sed script in tests/cases bends a copy of the RTL, which the bench builds
# in a folder of its own. Each run named must fail first with the message
# given. Arguments: case, runs, message.
define bench_rtl_failure
	@echo "case $(1).sed: the $(2) runs must fail on '$(3)'"
	@if BUILD=$(CHECKS)/bench_$(1) BENCH_CPUS=$(CPUS) FLOW_HOME=$(FLOW_HOME) MUTATE=tests/cases/$(1).sed \
	    tb/run_bench.sh $(2) > $(CHECKS)/case_$(1).log 2>&1; then echo "  it passed: see $(CHECKS)/case_$(1).log"; exit 1; fi
	@for run in $(2); do \
	  first=$$(grep -m1 '^BENCH FAIL [0-9]' $(CHECKS)/bench_$(1)/$$run.log 2>/dev/null || true); \
	  echo "  $$run: $${first:-no failure}"; \
	  echo "$$first" | grep -qF '$(3)' || { echo "  the first failure is not '$(3)': see $(CHECKS)/case_$(1).log"; exit 1; }; \
	done
endef

bench-ready-case: | $(CHECKS)
	$(call bench_rtl_failure,ready_late,credit_release reset_core,opb_ready 0 from R0 on)
	$(call bench_rtl_failure,crossing_outstanding,crossing_burst,after the last fall$(comma) ended with apb_slverr 1)
	@echo "2 passed, 0 failed"

# Cell models for gate-level runs, derived from the kit's at run time
CHECK_CELLS := $(CHECKS)/cells/asap7_cells.v
CHECK_MODELS := $(CHECK_CELLS) models/fakeram_256x128.v models/fakeregfile_128x64.v

$(CHECK_CELLS): scripts/sim_cells.py
	$(PYTHON) scripts/sim_cells.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

# Inputs and results of the checks
# The base's build by default. The ECO revision's checks in eco/eco.mk set
# these on the command line of the same targets.
CHECK_OUT := $(CHECKS)
CHECK_SLICE := $(SLICE)
CHECK_TOP := $(TOP)
CHECK_SLICE_SIGNOFF := $(SIGNOFF_OUT)/smf_slice
CHECK_TOP_SIGNOFF := $(SIGNOFF_OUT)/smf_top
CHECK_SOURCE := $(PROJECT)

# Scan shift through every chain of the routed netlists
LEVEL ?= slice top
TOP_NETLIST ?= $(CHECK_TOP)/6_final.v
scan-shift: $(addprefix scan-shift-,$(LEVEL))

scan-shift-slice: $(CHECK_CELLS)
	$(call need,SIM_EXE,the scan shift simulation)
	$(PIN) $(PYTHON) scripts/scan_shift.py --level slice --top smf_slice --netlist $(CHECK_SLICE)/6_final.v \
	  --models $(CHECK_MODELS) --simulator '$(SIM_RUN)' --out $(CHECK_OUT)/scan_shift_slice

scan-shift-top: $(CHECK_CELLS)
	$(call need,SIM_EXE,the scan shift simulation)
	$(PIN) $(PYTHON) scripts/scan_shift.py --level top --top smf_top --netlist $(TOP_NETLIST) $(CHECK_SLICE)/6_final.v \
	  --models $(CHECK_MODELS) --simulator '$(SIM_RUN)' --out $(CHECK_OUT)/scan_shift_top

scan-shift-case: $(CHECK_CELLS) | $(CHECKS)
	mkdir -p $(CHECKS)/scan_shift_case
	sed -f tests/cases/scan_cut.sed $(SLICE)/6_final.v > $(CHECKS)/scan_shift_case/smf_slice.v
	! cmp -s $(SLICE)/6_final.v $(CHECKS)/scan_shift_case/smf_slice.v
	$(call expect_failure,scan_cut,$(PIN) $(PYTHON) scripts/scan_shift.py --level slice --top smf_slice \
	  --netlist $(CHECKS)/scan_shift_case/smf_slice.v --models $(CHECK_MODELS) --simulator '$(SIM_RUN)' \
	  --out $(CHECKS)/scan_shift_case,does not follow the pattern)

# Four-state reset check of the top's RTL and netlists
XCHECK = $(PIN) $(PYTHON) scripts/xcheck.py --bench $(CHECK_SOURCE)/tb/smf_xcheck_tb.sv --models $(CHECK_MODELS) --simulator '$(SIM_RUN)'

xcheck: $(CHECK_CELLS)
	$(call need,SIM_EXE,the four-state reset check)
	$(XCHECK) --out $(CHECK_OUT)/xcheck --view rtl $(addprefix $(CHECK_SOURCE)/,$(TOP_RTL)) \
	  --optional-view synthesized $(CHECK_TOP)/synth/smf_top.v $(CHECK_SLICE)/synth/smf_slice.v \
	  --optional-view final $(CHECK_TOP)/6_final.v $(CHECK_SLICE)/6_final.v

# Each case runs on a copy of the RTL bent by its sed script. Arguments: case,
# reason.
define xcheck_failure
	rm -rf $(CHECKS)/$(1)
	mkdir -p $(CHECKS)/$(1)/rtl
	cp rtl/*.sv $(CHECKS)/$(1)/rtl/
	sed -i -f tests/cases/$(1).sed $(CHECKS)/$(1)/rtl/*.sv
	! diff -rq rtl $(CHECKS)/$(1)/rtl > /dev/null
	$(call expect_failure,$(1),$(XCHECK) --out $(CHECKS)/$(1) --view rtl $(addprefix $(CHECKS)/$(1)/,$(TOP_RTL)),$(2))
endef

xcheck-case: $(CHECK_CELLS) | $(CHECKS)
	$(call xcheck_failure,xcheck_fill_reset,fill_ready)

xcheck-ready-case: $(CHECK_CELLS) | $(CHECKS)
	$(call xcheck_failure,xcheck_ready_unknown,opa_ready$(comma) opb_ready)

# Flat timing and clock skew across the levels
# Both read sign-off's netlist and parasitics of each level, so they follow
# a whole sign-off run of the routed top.
FLAT = $(PIN) $(PYTHON) scripts/flat_timing.py --top-layout $(CHECK_TOP)/6_final.def --top-signoff $(CHECK_TOP_SIGNOFF) \
  --slice-layout $(CHECK_SLICE)/6_final.def --slice-signoff $(CHECK_SLICE_SIGNOFF) --platform-lib $(PLATFORM_DIR)/lib/NLDM \
  --derived-lib $(CHECKS)/liberty --runner '$(PNR_RUN)'

flat-timing:
	$(call need,PNR_EXE,flat timing)
	$(FLAT) timing --out $(CHECK_OUT)/flat_timing

clock-skew:
	$(call need,PNR_EXE,the clock skew check)
	$(FLAT) skew --out $(CHECK_OUT)/clock_skew

flat-timing-case: | $(CHECKS)
	$(call expect_failure,flat_wrong_spef,$(FLAT) timing --top-spef $(SIGNOFF_OUT)/smf_slice/parasitics \
	  --out $(CHECKS)/flat_timing_case,holds the parasitics of smf_slice)

clock-skew-case: | $(CHECKS)
	$(call expect_failure,skew_no_spef,$(FLAT) skew --top-spef $(CHECKS)/clock_skew_case \
	  --out $(CHECKS)/clock_skew_case,TT.spef is missing)

# SLVT share of each level and of the chip
SLVT_LIMIT := 28

slvt-share:
	mkdir -p $(CHECK_OUT)
	$(PIN) $(PYTHON) scripts/vt_share.py --slice $(CHECK_SLICE)/6_final.v --top $(CHECK_TOP)/6_final.v --limit $(SLVT_LIMIT) \
	  | tee $(CHECK_OUT)/slvt_share.txt

slvt-share-case: | $(CHECKS)
	mkdir -p $(CHECKS)/slvt_case
	sed -f tests/cases/slvt_swap.sed $(SLICE)/6_final.v > $(CHECKS)/slvt_case/smf_slice.v
	$(call expect_failure,slvt_swap,$(PYTHON) scripts/vt_share.py --slice $(CHECKS)/slvt_case/smf_slice.v \
	  --limit $(SLVT_LIMIT),above $(SLVT_LIMIT)%)

# Utilization of the strip: the top's cells and the slices over its core
STRIP_LEFS := $(STD_LEFS) $(SLICE_LEF)

strip-utilization:
	$(PYTHON) scripts/check_floorplan.py top --only utilization pins --def $(TOP)/3_place.def --lef $(STRIP_LEFS)

strip-utilization-case: | $(CHECKS)
	mkdir -p $(CHECKS)/strip_case
	sed -f tests/cases/strip_no_slices.sed $(TOP)/3_place.def > $(CHECKS)/strip_case/smf_top.def
	$(call expect_failure,strip_no_slices,$(PYTHON) scripts/check_floorplan.py top --only utilization \
	  --def $(CHECKS)/strip_case/smf_top.def --lef $(STRIP_LEFS),points off)
	sed -f tests/cases/fill_pins_moved.sed doc/interface.rst > $(CHECKS)/strip_case/interface.rst
	$(call expect_failure,fill_pins_moved,$(PYTHON) scripts/check_floorplan.py top --only pins \
	  --def $(TOP)/3_place.def --lef $(STRIP_LEFS) --interface $(CHECKS)/strip_case/interface.rst,off the edge)

# Whole sign-off
# Every level is built to GDS first, and the run stops where a level can't be
# built. Each level's sign-off then runs whole, one after the other, and the
# project's own checks follow. The ECO revision comes next, on the base just
# routed: make eco, the sign-off of its slice and then its top, and its own
# checks. Every result is kept for the summary, so one run shows every miss.
SIGNOFF_LOGS := $(CHECKS)/signoff
# Options of each whole run, such as -j 8 or --record
SIGNOFF_RUN_ARGS ?=
SIGNOFF_CHECKS := scan-shift-slice scan-shift-top xcheck flat-timing clock-skew slvt-share slice-floorplan-check \
  strip-utilization

# Run make targets one after another, each a line of the summary. Keep going
# inside each, so that a failed bench run still leaves the ECO's layouts, cell
# counts and equivalence to run. Argument: the targets.
define summary_steps
	@+for step in $(1); do \
	  echo "check $$step"; \
	  if $(MAKE) --no-print-directory --keep-going $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then result=pass; \
	  else result=FAIL; fi; \
	  echo "$$step|$$result" >> $(SIGNOFF_LOGS)/results; \
	  echo "  $$result: see $(SIGNOFF_LOGS)/$$step.log"; \
	done
endef

signoff:
	$(MAKE) --no-print-directory slice-views
	$(MAKE) --no-print-directory top-handoff || { echo "signoff: the top is not built to its final stage"; exit 1; }
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	@for design in smf_slice smf_top; do \
	  echo "sign-off of $$design"; \
	  $(SIGNOFF) run signoff/$$design.toml $(SIGNOFF_RUN_ARGS) > $(SIGNOFF_LOGS)/$$design.log 2>&1 || true; \
	  verdict=$$(grep -oE '^SIGNOFF [A-Z]+' $(SIGNOFF_LOGS)/$$design.log | tail -1); \
	  echo "$$design|$${verdict:-no verdict}" >> $(SIGNOFF_LOGS)/results; \
	  echo "  $${verdict:-no verdict}: see $(SIGNOFF_LOGS)/$$design.log"; \
	done
	$(call summary_steps,$(SIGNOFF_CHECKS))
	$(call summary_steps,eco)
	$(MAKE) --no-print-directory eco-signoff ECO_SIGNOFF_RESULTS=$(SIGNOFF_LOGS)/results || true
	@for design in $(ECO_SIGNOFF_DESIGNS); do \
	  grep -q "^$$design|" $(SIGNOFF_LOGS)/results || echo "$$design|not built" >> $(SIGNOFF_LOGS)/results; \
	done
	$(call summary_steps,$(addprefix eco-,$(ECO_CHECKS)))
	@echo "Summary"
	@awk -F'|' '{ good = ($$2 == "pass" || $$2 == "SIGNOFF PASS"); failed += !good; \
	    printf "  %-24s %s%s\n", $$1, $$2, ($$2 == "SIGNOFF OPEN" ? " (not signed off)" : "") } \
	  END { if (failed) print "make signoff: not signed off, " failed " of " NR " failed"; \
	        else print "make signoff: signed off"; exit failed > 0 }' $(SIGNOFF_LOGS)/results
