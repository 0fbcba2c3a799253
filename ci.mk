# Continuous integration
# The function checks of both levels run beside the slice's flow through
# placement, so the whole target takes about as long as the longest of them.

SIGNOFF ?= signoff

# Each step's output comes in one piece when the step ends
ifneq ($(filter ci ci-%,$(MAKECMDGOALS)),)
MAKEFLAGS += --output-sync=target
endif
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_OUT := build/signoff

.PHONY: ci ci-model ci-function-slice ci-function-top ci-slice ci-slice-early ci-top-early

ci: ci-model ci-function-slice ci-function-top ci-slice ci-slice-early ci-top-early
	@echo "ci: every step passed"

# Reference model
ci-model:
	$(PYTHON) model/smf_model.py --self-test

# Function checks of each level: lock, design, bench, coverage (from RTL
# freeze on) and mutants
ci-function-slice:
	$(SIGNOFF) run signoff/smf_slice.toml --only $(CI_CHECKS) --out $(CI_OUT)/ci.smf_slice.function

ci-function-top:
	$(SIGNOFF) run signoff/smf_top.toml --only $(CI_CHECKS) --out $(CI_OUT)/ci.smf_top.function

# Slice through placement, its own checks, and equivalence to the RTL
# The checks share their folders, so they run one after another.
ci-slice: slice-place
	$(MAKE) --no-print-directory slice-place-cases
	$(MAKE) --no-print-directory slice-floorplan-check
	$(MAKE) --no-print-directory slice-floorplan-cases
	$(MAKE) --no-print-directory slice-equiv
	$(MAKE) --no-print-directory slice-equiv-case

# Constraints and taps of each level before routing
ci-slice-early: slice-place
	$(SIGNOFF) run signoff/smf_slice.toml --early $(SLICE)/3_place.def --out $(CI_OUT)/ci.smf_slice.early

ci-top-early: slice-views
	$(MAKE) --no-print-directory top-synth
	$(SIGNOFF) run signoff/smf_top.toml --early $(TOP)/synth/smf_top.v --out $(CI_OUT)/ci.smf_top.early
