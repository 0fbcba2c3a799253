# ECO revision

# The committed RTL and testbench are the base revision and stay as they
# are. The ECO revision is a copy of rtl/ and tb/ with the patches of eco/
# applied, the slice's first, then the top's and the testbench's. The copy
# is taken from a commit where there is one (ECO_BASE_COMMIT, the last by
# default), so that edits not yet committed stay out of it, and so that the
# patches can be applied to the commit that a routed base was built from.
ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := $(sort $(wildcard eco/slice/*.patch)) $(sort $(wildcard eco/top/*.patch)) \
  $(sort $(wildcard eco/tb/*.patch))
ECO_DESIGNS := $(ECO)/designs
ECO_BASE_COMMIT ?= HEAD
ECO_COMMIT := $(shell git rev-parse --verify -q '$(ECO_BASE_COMMIT)^{commit}' 2>/dev/null)

.PHONY: eco-source eco-model eco-bench

# Patched copy, the ECO model's vectors and the design descriptions
eco-source: $(ECO_SOURCE)/applied

$(ECO)/source.hash: FORCE
	$(call update_hash,$@,$(ECO_PATCHES) model/smf_model.py scripts/eco_design.py designs/smf_slice.json \
	  designs/smf_top.json $(if $(ECO_COMMIT),,$(wildcard rtl/*.sv tb/*.sv tb/*.svh)),$(ECO_COMMIT))

$(ECO_SOURCE)/applied: $(ECO)/source.hash
	rm -rf $(ECO_SOURCE) $(ECO_DESIGNS)
	mkdir -p $(ECO_SOURCE)/tests/cases $(ECO_DESIGNS)
	$(if $(ECO_COMMIT),git archive $(ECO_COMMIT) rtl tb | tar -x -C $(ECO_SOURCE),cp -r rtl tb $(ECO_SOURCE)/)
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $$patch; \
	done
	$(PYTHON) model/smf_model.py --revision eco --vectors $(ECO_SOURCE)/tests/cases/smf_model_vectors.svh
	$(PYTHON) scripts/eco_design.py --source $(ECO_SOURCE) --out $(ECO_DESIGNS) \
	  designs/smf_slice.json designs/smf_top.json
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

eco-bench: $(ECO_SOURCE)/applied $(CHECK_CELLS)
	$(call need,SIM_EXE,the bench runs)
	mkdir -p $(ECO_BENCH)
	{ echo --timescale 1ns/1ps; echo models/fakeram_256x128.v; echo models/fakeregfile_128x64.v; \
	  echo $(ECO_SOURCE)/rtl/smf_pkg.sv; \
	  if [ -n "$(ECO_TOP_NETLIST)" ]; then echo $(ECO_TOP_NETLIST); \
	  else ls $(ECO_SOURCE)/rtl/*.sv | grep -v -e smf_pkg.sv $(foreach unit,$(ECO_SLICE_FILES),-e /$(unit).sv); fi; \
	  if [ -n "$(ECO_SLICE_NETLIST)" ]; then echo $(ECO_SLICE_NETLIST); \
	  else for unit in $(ECO_SLICE_FILES); do echo $(ECO_SOURCE)/rtl/$$unit.sv; done; fi; \
	  echo $(ECO_SOURCE)/tb/smf_tb_pkg.sv; echo $(ECO_SOURCE)/tb/smf_tb.sv; \
	  echo +incdir+$(ECO_SOURCE)/tb; echo +incdir+$(ECO_SOURCE)/tests/cases; \
	  echo $(CHECK_CELLS); } > $(ECO_BENCH)/files.f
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
