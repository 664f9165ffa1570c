EQCHECK_THREADS ?= 4
EQCHECK_BUDGET_S ?= 600

# equivalence of a level's layout with its RTL, by default the routed one (place for the
# placed one): level, work folder
EQCHECK_STAGE ?= final
eqcheck_run = EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) \
  tools/eqcheck/check.sh $(1) build/$(1)/synth build/$(1)/layout/$(EQCHECK_STAGE).odb $(2) $(call design_files,$(1))

.PHONY: eqcheck eqcheck-engine eqcheck-router eqcheck-top eqcheck-fail-demo
eqcheck: eqcheck-engine eqcheck-router eqcheck-top

eqcheck-engine:
	$(call eqcheck_run,d2d_engine,build/d2d_engine/eqcheck)

eqcheck-router:
	$(call eqcheck_run,d2d_router,build/d2d_router/eqcheck)

eqcheck-top:
	$(call eqcheck_run,d2d_top,build/d2d_top/eqcheck)

# the engine check on a copy of its placed netlist whose e2r_valid output buffer is an
# inverter: it has to end in a difference at e2r_valid (exit 1), not in a pass, a refusal
# or no answer
eqcheck-fail-demo:
	@status=0; FLIPPED_OUTPUT=e2r_valid $(call eqcheck_run,d2d_engine,build/d2d_engine/eqcheck/fail_demo) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "NOT CAUGHT: engine netlist with e2r_valid inverted, exit $$status"; exit 1; fi
	grep -Eq '"candidate": ?"e2r_valid"' build/d2d_engine/eqcheck/fail_demo/report.json
	@echo "caught: engine netlist with e2r_valid inverted"
