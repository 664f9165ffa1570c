SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
LEVELS := d2d_engine d2d_router d2d_top

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_ENGINE := $(sort $(wildcard rtl/engine/*.sv))
RTL_ROUTER := $(sort $(wildcard rtl/router/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
RTL_ALL := $(RTL_COMMON) $(RTL_ENGINE) $(RTL_ROUTER) $(RTL_TOP)
SIM_MODELS := $(sort $(wildcard model/cells/*.v)) model/fakeram_256x128.v model/fakeregfile_64x64.v

-include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include checks/checks.mk
-include model/murphi/model.mk
-include tb/bench.mk

SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: test function checks-ci help

# what CI runs
test: tools-present lint unit bench function synth place early route checks-ci equivalence

# the sign-off command's function checks at every level
function:
	@status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff-function/$$level \
	    > build/signoff-function-$$level.log 2>&1 || status=1; \
	  tail -n 25 build/signoff-function-$$level.log; \
	done; exit $$status

# the project's own checks that CI holds the placed and routed design to; the scan shift
# simulation of the whole top takes about an hour to build, so it runs under checks
checks-ci: $(addprefix check-floorplan-,$(LEVELS)) check-fourstate-rtl check-route check-clock-point \
  check-scan-enable-reach

# every level from a clean checkout to its routed layout and stream, the whole sign-off
# run of each level, and every project check; failures here are the next work
.PHONY: signoff
signoff: abstract-engine abstract-router route-top
	@status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level > build/signoff-$$level.log 2>&1 || status=1; \
	  tail -n 40 build/signoff-$$level.log; \
	done; $(MAKE) --no-print-directory checks || status=1; exit $$status

help:
	@echo "make test      lint, unit benches, top bench and the function sign-off checks (what CI runs)"
	@echo "make synth     synthesis of every level"
	@echo "make place     floorplan, power grid, scan and placement of every level"
	@echo "make early     early sign-off of every level on its placed layout"
	@echo "make model     protocol model checking"
	@echo "make signoff   every level from a clean checkout, then the sign-off command and the project's checks"
