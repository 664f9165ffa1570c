include tools/fourstate.mk
include tools/activity.mk

CHECKS := build/checks
CASES := $(CHECKS)/cases
CHECK_LEVELS := d2d_engine d2d_router d2d_top
CHECK_CELLS := $(CHECKS)/cells/asap7_cells.v
CHECK_MACRO_MODELS := model/fakeram_256x128.v model/fakeregfile_64x64.v
CHECK_CASES := tests/cases/checks
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/d2d_top.json'))['files']))")
bench_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/d2d_top.json'))['bench']['files']))")

.PHONY: checks checks-fail-demo

# The checks only read what synthesis and layout leave. None of them names a netlist or a
# layout as a prerequisite, so that a check never starts a flow step; a missing input
# makes the check fail instead.

# cell models from Liberty
$(CHECK_CELLS): checks/cell_models.py
	mkdir -p $(CHECKS)/cells
	python3 -B checks/cell_models.py $(CHECKS)/cells

# views of each level
macro_lefs_d2d_engine := $(PLATFORM_LEF)/fakeram_256x128.lef
macro_lefs_d2d_router := $(PLATFORM_LEF)/fakeregfile_64x64.lef
macro_lefs_d2d_top = $(wildcard build/d2d_engine/layout/abstract/d2d_engine.lef build/d2d_router/layout/abstract/d2d_router.lef)
macro_libs_d2d_engine := $(PLATFORM_LIB)/fakeram_256x128.lib
macro_libs_d2d_router := $(PLATFORM_LIB)/fakeregfile_64x64.lib
macro_libs_d2d_top = $(wildcard build/d2d_engine/layout/abstract/d2d_engine_slow.lib build/d2d_router/layout/abstract/d2d_router_slow.lib)
kit_lefs := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# a file made from a placed level's DEF, made again when the DEF is newer and removed when
# there is none: level, output, script, further settings
from_def = mkdir -p $(dir $(2)); def=build/$(1)/layout/place.def; \
  if [ ! -f $$def ]; then rm -f $(2); \
  elif [ ! -f $(2) ] || [ $$def -nt $(2) ]; then \
    DEF=$$def MACRO_LEFS="$(macro_lefs_$(1))" $(4) openroad -exit -no_init -threads 4 $(3) \
      > $(basename $(2)).log 2>&1 || { rm -f $(2); tail -20 $(basename $(2)).log; }; \
  fi
place_netlist = $(call from_def,$(1),$(CHECKS)/netlists/$(1)_place.v,checks/def_netlist.tcl,NETLIST=$(CHECKS)/netlists/$(1)_place.v)
place_spef = $(call from_def,$(1),$(CHECKS)/parasitics/$(1)_place.spef,checks/timing/level_parasitics.tcl,\
  SPEF=$(CHECKS)/parasitics/$(1)_place.spef MACRO_LIBS="$(macro_libs_$(1))")
place_netlists = $(foreach level,$(CHECK_LEVELS),$(CHECKS)/netlists/$(level)_place.v)
synth_netlists = $(foreach level,$(CHECK_LEVELS),build/$(level)/synth/$(level).v)

# netlists of every level: placed once all are placed, else synthesized
placed_levels = $(wildcard $(foreach level,$(CHECK_LEVELS),build/$(level)/layout/place.def))
netlist_stage = $(if $(filter $(words $(CHECK_LEVELS)),$(words $(placed_levels))),place,synth)
stage_netlists = $($(netlist_stage)_netlists)
make_stage_netlists = $(if $(filter place,$(netlist_stage)),$(foreach level,$(CHECK_LEVELS),$(call place_netlist,$(level));),true)

# four-state reset: name, files
define fourstate_check
.PHONY: check-$(subst _,-,$(1))
check-$(subst _,-,$(1)): $(filter $(CHECK_CELLS),$(2))
	mkdir -p $(CHECKS)/fourstate
	printf '%s\n' $(2) > $(CHECKS)/fourstate/$(1).f
	$$(call fourstate_run,$(CHECKS)/fourstate/$(1).f,$(CHECKS)/fourstate/$(1).log)
	python3 -B checks/fourstate/verdict.py $(CHECKS)/fourstate/$(1).log $(3)
endef

fourstate_rtl_files = $(wildcard model/cells/*.v) $(CHECK_MACRO_MODELS) $(check_rtl) checks/fourstate/fourstate_tb.sv
fourstate_netlist_files = $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(synth_netlists) checks/fourstate/fourstate_tb.sv
fourstate_bad_files = $(filter-out rtl/top/d2d_top_station_lane.sv,$(fourstate_rtl_files)) \
  $(CHECK_CASES)/fourstate_unreset_valid.sv

$(eval $(call fourstate_check,fourstate_rtl,$(fourstate_rtl_files),$(CHECKS)/fourstate_rtl.txt))
$(eval $(call fourstate_check,fourstate_netlist,$(fourstate_netlist_files),$(CHECKS)/fourstate_netlist.txt))
$(eval $(call fourstate_check,fourstate_unreset_valid,$(fourstate_bad_files),$(CASES)/fourstate_unreset_valid.txt))

# scan shift through every chain of a placed level: level, owners of the chains, levels read
define scan_check
.PHONY: check-scan-$(1)
check-scan-$(1): $(CHECK_CELLS)
	$(foreach level,$(3),$$(call place_netlist,$(level));)
	python3 -B checks/scan/scan_shift.py --top $(1) $(if $(2),--owners $(2)) --work $(CHECKS)/scan/$(1) \
	  --result $(CHECKS)/scan_$(1).txt --model $(CHECK_CELLS) $(addprefix --model ,$(CHECK_MACRO_MODELS)) \
	  $(foreach level,$(3),--netlist $(CHECKS)/netlists/$(level)_place.v)
endef

$(eval $(call scan_check,d2d_engine,,d2d_engine))
$(eval $(call scan_check,d2d_router,,d2d_router))
$(eval $(call scan_check,d2d_top,u_eng0 u_eng1 u_eng2 u_eng3 u_router -,$(CHECK_LEVELS)))

# floorplan and scan targets of a placed level: level, levels read for the chains
define floorplan_check
.PHONY: check-floorplan-$(1)
check-floorplan-$(1):
	$(foreach level,$(2),$$(call place_netlist,$(level));)
	ENGINE_LAYOUT=build/d2d_engine/layout ROUTER_LAYOUT=build/d2d_router/layout \
	  python3 -B checks/floorplan/floorplan_check.py --level $(1) --config flow/$(1).cfg.tcl \
	  --floorplan-def build/$(1)/layout/floorplan.def --placed-def build/$(1)/layout/place.def \
	  $$(addprefix --lef ,$(kit_lefs) $$(macro_lefs_$(1))) \
	  $(foreach level,$(2),--netlist $(CHECKS)/netlists/$(level)_place.v) --result $(CHECKS)/floorplan_$(1).txt
endef

$(eval $(call floorplan_check,d2d_engine,d2d_engine))
$(eval $(call floorplan_check,d2d_router,d2d_router))
$(eval $(call floorplan_check,d2d_top,$(CHECK_LEVELS)))

# SLVT share over every level, each partition counted once a copy
.PHONY: check-slvt-share
check-slvt-share:
	$(make_stage_netlists)
	python3 -B checks/slvt_share.py --top d2d_top --stage $(netlist_stage) \
	  $(addprefix --netlist ,$(stage_netlists)) --result $(CHECKS)/slvt_share.txt

# flat timing across the levels
# Placed levels get parasitics estimated from placement and ideal clocks; routed levels
# take the netlists and parasitics that sign-off extracted, with propagated clocks.
flat_instances := u_eng0 u_eng1 u_eng2 u_eng3 u_router
flat_levels := d2d_engine d2d_engine d2d_engine d2d_engine d2d_router
flat_netlists_place = $(place_netlists)
flat_spefs_place = $(join $(addsuffix :,$(flat_instances)),$(foreach level,$(flat_levels),$(CHECKS)/parasitics/$(level)_place.spef)) \
  -:$(CHECKS)/parasitics/d2d_top_place.spef
flat_netlists_final = $(foreach level,$(CHECK_LEVELS),build/signoff/$(level)/layout/final.v)
flat_spefs_final = $(join $(addsuffix :,$(flat_instances)),$(foreach level,$(flat_levels),build/signoff/$(level)/parasitics/$$corner.spef)) \
  -:build/signoff/d2d_top/parasitics/$$corner.spef

# one timing session: script, stage, corner, checks, clocks, parasitics
timing_run = mkdir -p $(CHECKS)/timing/$(2); corner=$(3); \
  CORNER=$(3) TIMING_CHECKS="$(4)" CLOCKS=$(5) PARASITICS="$(6)" SDC=constraints/d2d_top.sdc \
  NETLISTS="$(flat_netlists_$(2))" SPEF_FILES="$(subst :, ,$(flat_spefs_$(2)))" REPORTS=$(CHECKS)/timing/$(2) \
  RESULT=$(CHECKS)/timing/$(2)/$(basename $(notdir $(1)))_$(3).txt \
  sta -no_init -no_splash -threads 4 -exit $(1) > $(CHECKS)/timing/$(2)/$(basename $(notdir $(1)))_$(3).log 2>&1

# results of several sessions as one: result file, session results
join_results = for part in $(2); do cat $$part 2>/dev/null || echo "FAULT no result $$part"; done > $(1); \
  if grep -q "^FAULT" $(1); then echo FAIL >> $(1); cat $(1); exit 1; else echo PASS >> $(1); cat $(1); fi

.PHONY: check-flat-timing-place check-flat-timing check-clock-levels
check-flat-timing-place:
	rm -f $(CHECKS)/timing/place/*.txt
	$(foreach level,$(CHECK_LEVELS),$(call place_netlist,$(level)); $(call place_spef,$(level));)
	-$(call timing_run,checks/timing/flat_timing.tcl,place,SS,setup hold,ideal,estimated from placement)
	-$(call timing_run,checks/timing/flat_timing.tcl,place,FF,hold,ideal,estimated from placement)
	$(call join_results,$(CHECKS)/flat_timing_place.txt,$(foreach corner,SS FF,$(CHECKS)/timing/place/flat_timing_$(corner).txt))

check-flat-timing:
	rm -f $(CHECKS)/timing/final/flat_timing_*.txt
	-$(call timing_run,checks/timing/flat_timing.tcl,final,SS,setup hold,propagated,extracted by sign-off)
	-$(call timing_run,checks/timing/flat_timing.tcl,final,FF,hold,propagated,extracted by sign-off)
	$(call join_results,$(CHECKS)/flat_timing.txt,$(foreach corner,SS FF,$(CHECKS)/timing/final/flat_timing_$(corner).txt))

# clock latency and skew across the levels, on the routed clock trees
check-clock-levels:
	rm -f $(CHECKS)/timing/final/clock_levels_*.txt
	-$(call timing_run,checks/timing/clock_levels.tcl,final,TT,,propagated,extracted by sign-off)
	$(call join_results,$(CHECKS)/clock_levels.txt,$(CHECKS)/timing/final/clock_levels_TT.txt)

# idle against full-load standard-cell power
# The workload run of the top bench on RTL gives the two windows; each window is then run
# again on the netlists, which write its activity. Both are priced at the typical corner
# with pin loads only, each level alone and each partition copy with its own activity.
POWER := $(CHECKS)/power

level_netlist = $(if $(filter place,$(netlist_stage)),$(CHECKS)/netlists/$(1)_place.v,build/$(1)/synth/$(1).v)
power_levels = d2d_top $(call level_netlist,d2d_top) constraints/d2d_top.sdc - \
  d2d_engine $(call level_netlist,d2d_engine) constraints/d2d_engine.sdc {u_eng0 u_eng1 u_eng2 u_eng3} \
  d2d_router $(call level_netlist,d2d_router) constraints/d2d_router.sdc u_router
block_libs_typical = $(wildcard build/d2d_engine/layout/abstract/d2d_engine_typical.lib build/d2d_router/layout/abstract/d2d_router_typical.lib)

# The timer's SAIF reader takes an escaped dot or dollar in an instance name literally and
# then finds no such instance, so the backslashes are removed: SAIF file
timer_names = sed 's/\\\$$/$$/g; s/\\\././g' $(1) > $(basename $(1))_timer.saif

# pricing of both windows: levels, scope, idle activity, load activity, window lengths, result
power_run = CORNER=TT LEVELS="$(1)" SCOPE=$(2) IDLE_SAIF=$(3) LOAD_SAIF=$(4) WINDOWS_NS="$(5)" RESULT=$(6) \
  BLOCK_LIBS="$(block_libs_typical)" sta -no_init -no_splash -threads 4 -exit checks/power/idle_power.tcl \
  > $(basename $(6)).log 2>&1

.PHONY: check-idle-power
check-idle-power: $(CHECK_CELLS)
	mkdir -p $(POWER)
	rm -f $(POWER)/*.saif $(CHECKS)/idle_power.txt
	$(make_stage_netlists)
	printf '%s\n' $(wildcard model/cells/*.v) $(CHECK_MACRO_MODELS) $(check_rtl) $(bench_files) > $(POWER)/rtl.f
	printf '%s\n' $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(stage_netlists) $(bench_files) > $(POWER)/netlist.f
	-$(call workload_activity,$(POWER)/rtl.f,$(POWER)/workload.log,$(POWER)/workload.saif,0,0)
	windows=$$(python3 -B checks/power/windows.py $(POWER)/workload.log $(POWER)/workload.saif 2>&1) \
	  || { printf 'FAULT %s\nFAIL\n' "$$windows" | tee $(CHECKS)/idle_power.txt; exit 1; }; \
	set -- $$windows; \
	$(call workload_activity,$(POWER)/netlist.f,$(POWER)/idle.log,$(POWER)/idle.saif,$$1,$$2); \
	$(call workload_activity,$(POWER)/netlist.f,$(POWER)/load.log,$(POWER)/load.saif,$$3,$$4); \
	$(call timer_names,$(POWER)/idle.saif); $(call timer_names,$(POWER)/load.saif); \
	$(call power_run,$(power_levels),d2d_tb/dut,$(POWER)/idle_timer.saif,$(POWER)/load_timer.saif,$$5 $$6,\
	  $(CHECKS)/idle_power.txt); \
	status=$$?; \
	cat $(CHECKS)/idle_power.txt 2>/dev/null || { printf 'FAULT no power report\nFAIL\n' > $(CHECKS)/idle_power.txt; status=1; }; \
	exit $$status

# the project's own checks
checks: check-fourstate-rtl check-fourstate-netlist $(addprefix check-scan-,$(CHECK_LEVELS)) \
  $(addprefix check-floorplan-,$(CHECK_LEVELS)) check-slvt-share check-flat-timing check-clock-levels \
  check-idle-power

# each check on a bad input must fail
# The timing and power cases run on the synthesized netlists of every level.
expect_failure = if $(1); then echo "NOT CAUGHT: $(2)"; exit 1; else echo "caught: $(2)"; fi
scan_case_check = python3 -B checks/scan/scan_shift.py --top scan_case --work $(CASES)/$(1) \
  --result $(CASES)/$(1).txt --model $(CHECK_CELLS) --netlist $(CHECK_CASES)/$(1).v

checks-fail-demo: $(CHECK_CELLS)
	mkdir -p $(CASES)
	@$(call expect_failure,$(MAKE) --no-print-directory check-fourstate-unreset-valid >/dev/null,\
	  four-state run with an unreset valid)
	grep -q "^UNKNOWN d2d_n_tx_valid" $(CASES)/fourstate_unreset_valid.txt
	@$(call expect_failure,$(call scan_case_check,scan_gated_clock) >/dev/null,scan chain behind a closed clock gate)
	grep -q "^chain 1 delay .* mismatches [1-9]" $(CASES)/scan_gated_clock.txt
	@$(call expect_failure,$(call scan_case_check,scan_broken_chain) >/dev/null,scan chain cut after its first flop)
	grep -q "chain from scan_in\[0\] stops after f0" $(CASES)/scan_broken_chain.txt
	@$(call expect_failure,python3 -B checks/floorplan/floorplan_check.py --level d2d_engine \
	  --config $(CHECK_CASES)/floorplan_bad_engine.cfg.tcl --floorplan-def $(CHECK_CASES)/floorplan_bad_engine.def \
	  --placed-def $(CHECK_CASES)/floorplan_bad_engine.def $(addprefix --lef ,$(kit_lefs) $(macro_lefs_d2d_engine)) \
	  --netlist $(CHECK_CASES)/floorplan_bad_engine.v --result $(CASES)/floorplan_bad_engine.txt >/dev/null,\
	  engine layout off its plan)
	grep -q "u_sram is turned" $(CASES)/floorplan_bad_engine.txt
	grep -q "signal_layers M2-M7 reach above M6" $(CASES)/floorplan_bad_engine.txt
	@$(call expect_failure,python3 -B checks/slvt_share.py --top d2d_top --stage case \
	  --netlist $(CHECK_CASES)/slvt_heavy.v --result $(CASES)/slvt_heavy.txt >/dev/null,netlist with 75% SLVT)
	grep -q "SLVT is 75.00%" $(CASES)/slvt_heavy.txt
	@$(call expect_failure,CORNER=SS TIMING_CHECKS="setup hold" CLOCKS=ideal PARASITICS=none \
	  SDC=$(CHECK_CASES)/flat_timing_slow_bus.sdc NETLISTS="$(synth_netlists)" SPEF_FILES="" REPORTS=$(CASES)/timing \
	  RESULT=$(CASES)/flat_timing_slow_bus.txt sta -no_init -no_splash -threads 4 -exit checks/timing/flat_timing.tcl \
	  > $(CASES)/flat_timing_slow_bus.log 2>&1,flat timing with a 2 pF load on an engine bus)
	grep -q "bus engine0 setup slack" $(CASES)/flat_timing_slow_bus.txt
	@$(call expect_failure,CORNER=TT CLOCKS=propagated PARASITICS=none SDC=constraints/d2d_top.sdc \
	  NETLISTS="$(synth_netlists)" SPEF_FILES="" RESULT=$(CASES)/clock_levels_no_tree.txt \
	  sta -no_init -no_splash -threads 4 -exit checks/timing/clock_levels.tcl > $(CASES)/clock_levels_no_tree.log 2>&1,\
	  clock levels of netlists without clock trees)
	grep -q "no clock tree" $(CASES)/clock_levels_no_tree.txt
	printf '%s\n' $(fourstate_netlist_files) > $(CASES)/fourstate_netlist.f
	$(call fourstate_run,$(CASES)/fourstate_netlist.f,$(CASES)/fourstate_activity.log,\
	  --activity $(CASES)/fourstate.saif --activity-scope fourstate_tb.dut --activity-from 0)
	@$(call expect_failure,$(call power_run,d2d_top build/d2d_top/synth/d2d_top.v constraints/d2d_top.sdc -,\
	  fourstate_tb/dut,$(CASES)/fourstate.saif,$(CASES)/fourstate.saif,$$(grep -o 'DURATION [0-9]*' \
	  $(CASES)/fourstate.saif | awk '{print $$2 / 10000, $$2 / 10000}'),$(CASES)/idle_power_same_window.txt),\
	  idle power of the top priced from one window as both idle and load)
	grep -q "idle power is 100.00% of full load" $(CASES)/idle_power_same_window.txt
