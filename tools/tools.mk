GATESYN ?= gatesyn
PNR_EXE ?= laypnr
SYNTH_LEVELS := d2d_engine d2d_router d2d_top

# the RTL files of a level, as its design file lists them
design_files = $(shell python3 -c "import glob, json, sys; print(' '.join(f for p in json.load(open(sys.argv[1]))['files'] for f in sorted(glob.glob(p))))" designs/$(1).json)

define synth_rule
build/$(1)/synth/$(1).v: tools/synth.tcl constraints/$(1).sdc designs/$(1).json $$(call design_files,$(1)) $(2)
	mkdir -p build/$(1)/synth
	$(GATESYN) --run-record build/$(1)/synth/run.json tools/synth.tcl $(1) build/$(1)/synth \
		$$(call design_files,$(1)) > build/$(1)/synth/synth.log 2>&1 || { tail -n 20 build/$(1)/synth/synth.log; exit 1; }
	grep -h "FLOW-040" build/$(1)/synth/synth.log
endef

$(eval $(call synth_rule,d2d_engine))
$(eval $(call synth_rule,d2d_router))
# the top is synthesized against the partitions' slow views, which their routed layouts give
$(eval $(call synth_rule,d2d_top,build/d2d_engine/layout/abstract/d2d_engine_slow.lib build/d2d_router/layout/abstract/d2d_router_slow.lib))

.PHONY: synth synth-engine synth-router synth-top
synth: synth-engine synth-router synth-top
synth-engine: build/d2d_engine/synth/d2d_engine.v
synth-router: build/d2d_router/synth/d2d_router.v
synth-top: build/d2d_top/synth/d2d_top.v

include tools/eqcheck.mk

# the equivalence of the placed netlists with the RTL, as the project's make names it
.PHONY: equivalence
equivalence: eqcheck

# the machine's design programs that the project runs
.PHONY: tools-present
tools-present:
	@for program in verilator gatesyn laypnr openroad poppy eqcheck signoff klayout; do \
	  command -v $$program >/dev/null || { echo "missing program: $$program"; exit 1; }; \
	done
