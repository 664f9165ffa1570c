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

.PHONY: checks checks-fail-demo checks-fail-demo-timing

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
place_spef = $(call from_def,$(1),$(CHECKS)/parasitics/$(1)_place.spef,checks/timing/place_parasitics.tcl,\
  SPEF=$(CHECKS)/parasitics/$(1)_place.spef MACRO_LIBS="$(macro_libs_$(1))")
place_netlists = $(foreach level,$(CHECK_LEVELS),$(CHECKS)/netlists/$(level)_place.v)
synth_netlists = $(foreach level,$(CHECK_LEVELS),build/$(level)/synth/$(level).v)

# netlists of every level: placed once all are placed, else synthesized
placed_levels = $(wildcard $(foreach level,$(CHECK_LEVELS),build/$(level)/layout/place.def))
netlist_stage = $(if $(filter $(words $(CHECK_LEVELS)),$(words $(placed_levels))),place,synth)
stage_netlists = $($(netlist_stage)_netlists)
make_stage_netlists = $(if $(filter place,$(netlist_stage)),$(foreach level,$(CHECK_LEVELS),$(call place_netlist,$(level));),true)

# four-state reset: name, files, result, plusargs (+sent_flits: the flits and acks
# that leave are checked as well as the control outputs)
define fourstate_check
.PHONY: check-$(subst _,-,$(1))
check-$(subst _,-,$(1)): $(filter $(CHECK_CELLS),$(2))
	mkdir -p $(CHECKS)/fourstate
	printf '%s\n' $(2) > $(CHECKS)/fourstate/$(1).f
	$$(call fourstate_run,$(CHECKS)/fourstate/$(1).f,$(CHECKS)/fourstate/$(1).log,$(4))
	python3 -B checks/fourstate/verdict.py $(CHECKS)/fourstate/$(1).log $(3)
endef

fourstate_rtl_files = $(wildcard model/cells/*.v) $(CHECK_MACRO_MODELS) $(check_rtl) checks/fourstate/fourstate_tb.sv
fourstate_netlist_files = $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(synth_netlists) checks/fourstate/fourstate_tb.sv
fourstate_bad_files = $(filter-out rtl/top/d2d_top_station_lane.sv,$(fourstate_rtl_files)) \
  $(CHECK_CASES)/fourstate_unreset_valid.sv
fourstate_epoch_files = $(filter-out rtl/top/d2d_top_epoch.sv,$(fourstate_rtl_files)) \
  $(CHECK_CASES)/fourstate_epoch_unknown.sv

$(eval $(call fourstate_check,fourstate_rtl,$(fourstate_rtl_files),$(CHECKS)/fourstate_rtl.txt,+sent_flits))
$(eval $(call fourstate_check,fourstate_netlist,$(fourstate_netlist_files),$(CHECKS)/fourstate_netlist.txt))
$(eval $(call fourstate_check,fourstate_unreset_valid,$(fourstate_bad_files),$(CASES)/fourstate_unreset_valid.txt))
$(eval $(call fourstate_check,fourstate_epoch_unknown,$(fourstate_epoch_files),$(CASES)/fourstate_epoch_unknown.txt,+sent_flits))

# scan shift through every chain of a level, on the final netlists that the routed
# layouts wrote (check-scan-LEVEL) or on the placed ones (check-scan-LEVEL-place):
# level, owners of the chains, levels read
scan_netlist_final = build/$(1)/layout/final.v
scan_netlist_place = $(CHECKS)/netlists/$(1)_place.v
scan_inputs_final =
scan_inputs_place = $(call place_netlist,$(1));
scan_target_final = check-scan-$(1)
scan_target_place = check-scan-$(1)-place
scan_name_final = $(1)
scan_name_place = $(1)_place

define scan_check
.PHONY: $(call scan_target_$(4),$(1))
$(call scan_target_$(4),$(1)): $(CHECK_CELLS)
	$(foreach level,$(3),$$(call scan_inputs_$(4),$(level)))
	python3 -B checks/scan/scan_shift.py --top $(1) $(if $(2),--owners $(2)) --jobs $$(CHECK_THREADS) \
	  --work $(CHECKS)/scan/$(call scan_name_$(4),$(1)) --result $(CHECKS)/scan_$(call scan_name_$(4),$(1)).txt \
	  --model $(CHECK_CELLS) $(addprefix --model ,$(CHECK_MACRO_MODELS)) \
	  $(foreach level,$(3),--netlist $(call scan_netlist_$(4),$(level)))
endef

$(foreach stage,final place,$(eval $(call scan_check,d2d_engine,,d2d_engine,$(stage))))
$(foreach stage,final place,$(eval $(call scan_check,d2d_router,,d2d_router,$(stage))))
$(foreach stage,final place,$(eval $(call scan_check,d2d_top,u_eng0 u_eng1 u_eng2 u_eng3 u_router -,$(CHECK_LEVELS),$(stage))))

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
# Each session loads one corner, in one mode, with the top's constraints and every
# partition flat under its instances (read_spef -path for each). Routed levels take each
# level's final netlist with the parasitics that sign-off extracted, if its report shows
# that it read the final.def that is there now; else the final.v and final.spef that the
# flow's final stage wrote from one database (the kit has one set of extraction rules, so
# one file serves every corner). Placed levels take netlists and parasitics estimated
# from place.def, with ideal clocks.
CHECK_THREADS ?= 4
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
CLOCK_CORNERS := SS TT FF
flat_instances := u_eng0 u_eng1 u_eng2 u_eng3 u_router
flat_levels := d2d_engine d2d_engine d2d_engine d2d_engine d2d_router
flat_clocks_place := ideal
flat_clocks_final := propagated

# netlists and parasitics of one session: stage, corner, sources file, result
flat_sources_place = printf '%s\n' "top d2d_top" "note placed netlists, parasitics estimated from placement" \
  $(foreach level,$(CHECK_LEVELS),"netlist $(level) $(CHECKS)/netlists/$(level)_place.v") \
  $(foreach pair,$(join $(flat_instances),$(addprefix :,$(flat_levels))),\
    "parasitics $(subst :, $(CHECKS)/parasitics/,$(pair))_place.spef") \
  "parasitics - $(CHECKS)/parasitics/d2d_top_place.spef" > $(3)
flat_sources_final = python3 -B checks/timing/level_sources.py --top d2d_top --corner $(2) \
  --level d2d_engine=u_eng0,u_eng1,u_eng2,u_eng3 --level d2d_router=u_router --level d2d_top=- \
  --sources $(3) --result $(4)

# the run as a session's result names it: when, and on which commit
run_label = $$(date -u '+%Y-%m-%d %H:%M UTC'), commit $$(git rev-parse --short HEAD)$$(git diff-index --quiet HEAD -- \
  || echo ' with uncommitted edits')

# one timing session, its reports in a folder of the script's name: script, stage,
# corner, mode, result
flat_session = mkdir -p $(dir $(5))$(basename $(notdir $(1))); \
  rm -f $(5) $(dir $(5))$(basename $(notdir $(1)))/*_$(4)_$(3).rpt; \
  $(call flat_sources_$(2),$(2),$(3),$(basename $(5)).sources,$(5)) && \
  CORNER=$(3) SIGNOFF_MODE=$(4) TIMING_CHECKS="setup hold" CLOCKS=$(flat_clocks_$(2)) SDC=constraints/d2d_top.sdc \
  SOURCES=$(basename $(5)).sources REPORTS=$(dir $(5))$(basename $(notdir $(1))) RESULT=$(5) \
  RUN_LABEL="$(run_label)" sta -no_init -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(basename $(5)).log 2>&1

# results of several sessions as one: result file, session results
join_results = for part in $(2); do cat $$part 2>/dev/null || echo "FAULT no result $$part"; done > $(1); \
  if grep -q "^FAULT" $(1); then echo FAIL >> $(1); cat $(1); exit 1; else echo PASS >> $(1); cat $(1); fi

flat_results = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
  $(CHECKS)/timing/$(1)/flat_timing_$(mode)_$(corner).txt))
clock_results = $(foreach corner,$(CLOCK_CORNERS),$(CHECKS)/timing/final/clock_levels_func_$(corner).txt)

# each session is a target of its own, so that make -j runs sessions side by side;
# keep CHECK_THREADS times the jobs at four
.PHONY: check-flat-inputs-place check-flat-inputs-final
check-flat-inputs-place:
	$(foreach level,$(CHECK_LEVELS),$(call place_netlist,$(level)); $(call place_spef,$(level));)
# routed levels need nothing made first: level_sources.py picks each level's files
check-flat-inputs-final:

# a session: script, stage, corner, mode
define flat_session_target
.PHONY: check-$(basename $(notdir $(1)))-$(2)-$(4)-$(3)
check-$(basename $(notdir $(1)))-$(2)-$(4)-$(3): check-flat-inputs-$(2)
	-$$(call flat_session,$(1),$(2),$(3),$(4),$(CHECKS)/timing/$(2)/$(basename $(notdir $(1)))_$(4)_$(3).txt)
endef

$(foreach stage,place final,$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
  $(eval $(call flat_session_target,checks/timing/flat_timing.tcl,$(stage),$(corner),$(mode))))))
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call flat_session_target,checks/timing/clock_levels.tcl,final,$(corner),func)))

.PHONY: check-flat-timing-place check-flat-timing check-clock-levels
check-flat-timing-place: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),check-flat_timing-place-$(mode)-$(corner)))
	$(call join_results,$(CHECKS)/flat_timing_place.txt,$(call flat_results,place))

check-flat-timing: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),check-flat_timing-final-$(mode)-$(corner)))
	$(call join_results,$(CHECKS)/flat_timing.txt,$(call flat_results,final))

# insertion delay of each level's registers and the skew between the levels, on the
# routed clock trees
check-clock-levels: $(foreach corner,$(CLOCK_CORNERS),check-clock_levels-final-func-$(corner))
	$(call join_results,$(CHECKS)/clock_levels.txt,$(clock_results))

# excerpts of the routed checks' results for runs/excerpts/, once the checks have run
.PHONY: excerpts-flat-timing excerpts-flat-timing-place excerpts-clock-levels excerpts-scan
excerpts-flat-timing:
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),python3 -B checks/timing/excerpt.py flat \
	  --result $(CHECKS)/timing/final/flat_timing_$(mode)_$(corner).txt --target check-flat-timing \
	  --out runs/excerpts/flat_timing_$(mode)_$(corner).txt &&)) true
excerpts-flat-timing-place:
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),python3 -B checks/timing/excerpt.py flat \
	  --result $(CHECKS)/timing/place/flat_timing_$(mode)_$(corner).txt --target check-flat-timing-place \
	  --out runs/excerpts/flat_timing_place_$(mode)_$(corner).txt &&)) true
excerpts-clock-levels:
	python3 -B checks/timing/excerpt.py clock $(addprefix --result ,$(clock_results)) --target check-clock-levels \
	  --out runs/excerpts/clock_levels.txt
excerpts-scan:
	python3 -B checks/scan/excerpt.py $(foreach level,$(CHECK_LEVELS),--result $(CHECKS)/scan_$(level).txt) \
	  --run "$(run_label)" --out runs/excerpts/scan_final.txt

# feed points of the top's bump array
# VDD and VSS bumps each stand on a 40 um grid, the VSS grid half a pitch off in both
# directions, so the nearest bumps of the two nets are 20 um apart along each axis. Pads
# of 16 um keep 4 um between them. The M9 straps are thin, so each bump is given as points
# that tile the strap under its whole pad rather than as one point.
# grid, configuration, further options
top_grid := build/d2d_top/layout/pdn.def
bump_sources = python3 -B flow/bump_sources.py --def $(1) --config $(2) \
  --pitch 40 --pad 16 --feed-layer M9 --cross-layer M8 $(3)

.PHONY: bump-sources check-bump-sources
bump-sources:
	$(call bump_sources,$(top_grid),signoff/d2d_top.toml)
	signoff validate signoff/d2d_top.toml

check-bump-sources:
	mkdir -p $(POWER)
	$(call bump_sources,$(top_grid),signoff/d2d_top.toml,--check) > $(POWER)/bump_sources.txt 2>&1; \
	  status=$$?; cat $(POWER)/bump_sources.txt; exit $$status

# idle against full-load standard-cell power
# The workload run of the top bench on RTL marks the two windows; each window is then run
# again on the routed netlists of every level, which write its activity. Both are priced
# at the typical corner with the parasitics that the flow extracted from each level's
# final layout (final.spef), each level alone and each partition copy with its own
# activity. POWER_LAYOUTS names another folder that holds the levels' layouts in the same
# places. POWER_STAGE=synth takes the synthesized netlists with pin loads only instead, as
# a trial before the layouts are routed; its results go to a folder of their own and
# never count as the check's.
POWER := $(CHECKS)/power
POWER_LAYOUTS ?= build
POWER_STAGE ?= final
ifeq ($(filter final synth,$(POWER_STAGE)),)
$(error POWER_STAGE is final or synth, not $(POWER_STAGE))
endif
POWER_RUN := $(POWER)$(if $(filter synth,$(POWER_STAGE)),/synth)

power_block_libs = $(foreach level,d2d_engine d2d_router,$(POWER_LAYOUTS)/$(level)/layout/abstract/$(level)_typical.lib)
power_inputs_final = $(foreach level,$(CHECK_LEVELS),$(POWER_LAYOUTS)/$(level)/layout/final.v \
  $(POWER_LAYOUTS)/$(level)/layout/final.spef) $(power_block_libs)
power_inputs_synth = $(foreach level,$(CHECK_LEVELS),build/$(level)/synth/$(level).v)
power_inputs = $(CHECK_CELLS) $(power_inputs_$(POWER_STAGE))

# The routed levels are read from copies, so that a layout run that writes them anew in
# the meantime changes nothing here. Parasitics newer than their netlist mean that the
# flow is writing that level now. The simulator gets each netlist without its fillers,
# decaps and taps, which have no pins: with them the idle window's run outgrew the free
# memory (18.6 GB, killed). Without them a window's run still takes 10 to 15 GB.
power_copy = $(POWER)/layouts
power_copy_layouts = rm -rf $(power_copy); \
  for level in $(CHECK_LEVELS); do \
    from=$(POWER_LAYOUTS)/$$level/layout; to=$(power_copy)/$$level/layout; \
    [ ! $$from/final.spef -nt $$from/final.v ] || \
      $(call power_stop,$$from/final.spef is newer than $$from/final.v: the layout is being written); \
    mkdir -p $$to/abstract; cp -p $$from/final.v $$from/final.spef $$to/; \
    grep -vE '^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$$' $$to/final.v > $$to/final_sim.v; \
    if [ $$level != d2d_top ]; then cp -p $$from/abstract/$${level}_typical.lib $$to/abstract/; fi; \
  done
power_libs_final = $(foreach level,d2d_engine d2d_router,$(power_copy)/$(level)/layout/abstract/$(level)_typical.lib)
power_copy_synth = rm -rf $(POWER_RUN)/netlists; mkdir -p $(POWER_RUN)/netlists; \
  cp -p $(power_inputs_synth) $(POWER_RUN)/netlists/; \
  for lib in $(power_block_libs); do [ ! -f $$lib ] || cp -p $$lib $(POWER_RUN)/netlists/; done
power_libs_synth = $(addprefix $(POWER_RUN)/netlists/,$(notdir $(power_block_libs)))

power_netlist_final = $(power_copy)/$(1)/layout/final.v
power_spef_final = $(power_copy)/$(1)/layout/final.spef
power_netlist_synth = $(POWER_RUN)/netlists/$(1).v
power_sim_netlist_final = $(power_copy)/$(1)/layout/final_sim.v
power_sim_netlist_synth = $(power_netlist_synth)
power_spef_synth = -
power_netlist = $(call power_netlist_$(POWER_STAGE),$(1))
power_spef = $(call power_spef_$(POWER_STAGE),$(1))
power_levels = d2d_top $(call power_netlist,d2d_top) $(call power_spef,d2d_top) constraints/d2d_top.sdc - \
  d2d_engine $(call power_netlist,d2d_engine) $(call power_spef,d2d_engine) constraints/d2d_engine.sdc \
  {u_eng0 u_eng1 u_eng2 u_eng3} \
  d2d_router $(call power_netlist,d2d_router) $(call power_spef,d2d_router) constraints/d2d_router.sdc u_router

# The timer prices a window in one thread, with parasitics in about two minutes for an
# engine copy and nine for the router, so the parts are priced in four sessions side by
# side and summed in a fifth: part, its levels, its windows.
power_part_top = d2d_top $(call power_netlist,d2d_top) $(call power_spef,d2d_top) constraints/d2d_top.sdc -
power_part_engine_a = d2d_engine $(call power_netlist,d2d_engine) $(call power_spef,d2d_engine) \
  constraints/d2d_engine.sdc {u_eng0 u_eng1}
power_part_engine_b = d2d_engine $(call power_netlist,d2d_engine) $(call power_spef,d2d_engine) \
  constraints/d2d_engine.sdc {u_eng2 u_eng3}
power_part_router_idle = d2d_router $(call power_netlist,d2d_router) $(call power_spef,d2d_router) \
  constraints/d2d_router.sdc u_router
power_part_router_load = $(power_part_router_idle)
power_windows_router_idle := idle
power_windows_router_load := load
power_sessions := engine_a+top engine_b router_idle router_load
power_parts = $(subst +, ,$(power_sessions))

# The timer's SAIF reader takes an escaped dot or dollar in an instance name literally and
# then finds no such instance, so the backslashes are removed: SAIF file
timer_names = sed 's/\\\$$/$$/g; s/\\\././g' $(1) > $(basename $(1))_timer.saif

# pricing of both windows: levels, scope, idle activity, load activity, window lengths, result,
# partition views (default: those under POWER_LAYOUTS)
power_run = CORNER=TT LEVELS="$(1)" SCOPE=$(strip $(2)) IDLE_SAIF=$(strip $(3)) LOAD_SAIF=$(strip $(4)) \
  WINDOWS_NS="$(5)" RESULT=$(strip $(6)) \
  BLOCK_LIBS="$(or $(strip $(7)),$(power_block_libs))" sta -no_init -no_splash -threads 1 -exit checks/power/idle_power.tcl \
  > $(basename $(strip $(6))).log 2>&1

# a fault that stops the check before pricing: shell words of the message
power_stop = { printf 'FAULT %s\nFAIL\n' "$(1)" | tee $(POWER_RUN)/idle_power.txt; exit 1; }

.PHONY: check-idle-power
check-idle-power: $(CHECK_CELLS)
	mkdir -p $(POWER_RUN)
	rm -f $(POWER_RUN)/*.saif $(POWER_RUN)/*.log $(POWER_RUN)/part_*.txt $(POWER_RUN)/idle_power.txt
	missing=$$(for file in $(power_inputs); do [ -f $$file ] || echo $$file; done); \
	  [ -z "$$missing" ] || $(call power_stop,no input $$(echo $$missing))
	$(if $(filter final,$(POWER_STAGE)),$(power_copy_layouts),$(power_copy_synth))
	printf '%s\n' $(wildcard model/cells/*.v) $(CHECK_MACRO_MODELS) $(check_rtl) $(bench_files) > $(POWER_RUN)/rtl.f
	printf '%s\n' $(CHECK_CELLS) $(CHECK_MACRO_MODELS) \
	  $(foreach level,$(CHECK_LEVELS),$(call power_sim_netlist_$(POWER_STAGE),$(level))) \
	  $(bench_files) > $(POWER_RUN)/netlist.f
	-$(call workload_activity,$(POWER_RUN)/rtl.f,$(POWER_RUN)/workload.log,$(POWER_RUN)/workload.saif,0,0)
	windows=$$(python3 -B checks/power/windows.py $(POWER_RUN)/workload.log $(POWER_RUN)/workload.saif 2>&1) \
	  || $(call power_stop,$$windows); \
	set -- $$windows; \
	$(call workload_activity,$(POWER_RUN)/netlist.f,$(POWER_RUN)/idle.log,$(POWER_RUN)/idle.saif,$$1,$$2,$(netlist_activity_options)); \
	$(call workload_activity,$(POWER_RUN)/netlist.f,$(POWER_RUN)/load.log,$(POWER_RUN)/load.saif,$$3,$$4,$(netlist_activity_options)); \
	for window in idle load; do \
	  same=$$(python3 -B checks/power/windows.py --same $(POWER_RUN)/workload.log $(POWER_RUN)/$$window.log $$window 2>&1) \
	    || $(call power_stop,$$same); \
	done; \
	$(call timer_names,$(POWER_RUN)/idle.saif); $(call timer_names,$(POWER_RUN)/load.saif); \
	$(foreach session,$(power_sessions),{ $(foreach part,$(subst +, ,$(session)),\
	  PART=1 PRICE_WINDOWS="$(or $(power_windows_$(part)),idle load)" $(call power_run,$(power_part_$(part)),d2d_tb/dut,\
	  $(POWER_RUN)/idle_timer.saif,$(POWER_RUN)/load_timer.saif,$$5 $$6,$(POWER_RUN)/part_$(part).txt,\
	  $(power_libs_$(POWER_STAGE)));) } &) wait; \
	PARTS="$(foreach part,$(power_parts),$(POWER_RUN)/part_$(part).txt)" $(call power_run,$(power_levels),d2d_tb/dut,\
	  $(POWER_RUN)/idle_timer.saif,$(POWER_RUN)/load_timer.saif,$$5 $$6,$(POWER_RUN)/idle_power.txt); \
	status=$$?; \
	cat $(POWER_RUN)/idle_power.txt 2>/dev/null || { printf 'FAULT no power report\nFAIL\n' > $(POWER_RUN)/idle_power.txt; status=1; }; \
	[ "$$(tail -n 1 $(POWER_RUN)/idle_power.txt)" = PASS ] || status=1; \
	exit $$status

# the routed layout of each level: no routing marker, no wiring fault, and no negative
# slack in the final stage's report that the pending list does not name
.PHONY: check-route $(addprefix check-route-,$(CHECK_LEVELS))
check-route: $(addprefix check-route-,$(CHECK_LEVELS))
define route_check
check-route-$(1): build/$(1)/layout/final.odb
	python3 -B checks/route_results.py --level $(1) --layout build/$(1)/layout --pending signoff/pending \
	  --result $(CHECKS)/route_$(1).txt
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call route_check,$(level))))

# the control reset synchronizer on clk: both stages and the divider's registers, which
# its output clears, on one clock net of the routed top
CLOCK_POINT_INSTANCES := u_clock_root.u_ctl_reset_sync.* u_clock_root.divider*
.PHONY: check-clock-point
check-clock-point:
	python3 -B checks/clock_point.py --def build/d2d_top/layout/final.def \
	  --instances $(foreach pattern,$(CLOCK_POINT_INSTANCES),'$(pattern)') --result $(CHECKS)/clock_point.txt

# the proof of the functional mode's false path into the scan inputs of the clock
# root's early flip-flops (constraints/d2d_top.sdc): each is a scan flip-flop whose SE
# comes from the scan_en port through buffers and inverters alone, not inverted, so
# with scan_en at 0 it takes D and never reads SI
SCAN_ENABLE_INSTANCES := u_clock_root.divider$$_DFF_P_ u_clock_root.divider_clear$$_SDFF_PP0_ \
  u_clock_root.ctl_rst_previous_n$$_DFF_P_ u_clock_root.u_ctl_reset_sync.capture$$_DFF_P_ \
  u_clock_root.u_ctl_reset_sync.q$$_DFF_P_
.PHONY: check-scan-enable-reach
check-scan-enable-reach: build/d2d_top/layout/final.odb
	python3 -B checks/scan/scan_enable_reach.py --netlist build/d2d_top/layout/final.v --top d2d_top \
	  --instances $(foreach pattern,$(SCAN_ENABLE_INSTANCES),'$(pattern)') --result $(CHECKS)/scan_enable_reach.txt

# static IR drop of the top's grid, each partition's current spread evenly along its
# supply pins (sign-off draws it at each pin's middle; see the pending list). Each
# partition copy counts with the power of its own sign-off run, which must be of its
# current GDS; the top's own cells with the full-load window's activity that
# check-idle-power writes, at the typical corner; the feed points are those of the
# top's sign-off configuration: configuration, work folder, result
IR := $(CHECKS)/ir
top_ir = $(call layout_env,d2d_top) python3 -B checks/ir/top_ir.py --config $(1) \
  --limits signoff/d2d_top.limits.toml \
  --partition d2d_engine=build/signoff/d2d_engine/report.json,build/d2d_engine/layout/final.gds \
  --partition d2d_router=build/signoff/d2d_router/report.json,build/d2d_router/layout/final.gds \
  --liberty $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz \
  --saif $(POWER)/load_timer.saif --scope d2d_tb/dut --tool $(PNR_EXE) --work $(2) --result $(3)

.PHONY: check-top-ir checks-fail-demo-ir
check-top-ir:
	mkdir -p $(IR)
	$(call top_ir,signoff/d2d_top.toml,$(IR)/top,$(CHECKS)/top_ir.txt)

# the same analysis fed by the bumps of one corner of the die alone must fail
checks-fail-demo-ir:
	mkdir -p $(IR)/cases
	@$(call expect_failure,$(call top_ir,$(CHECK_CASES)/ir_corner_bumps.toml,$(IR)/cases/corner_bumps,\
	  $(IR)/cases/corner_bumps.txt) > /dev/null,top grid fed by the bumps of one corner alone)
	grep -q "^FAIL drop/VDD" $(IR)/cases/corner_bumps.txt

# the project's own checks
checks: check-fourstate-rtl check-fourstate-netlist $(addprefix check-scan-,$(CHECK_LEVELS)) \
  $(addprefix check-floorplan-,$(CHECK_LEVELS)) check-slvt-share check-flat-timing check-clock-levels \
  check-idle-power check-top-ir check-bump-sources check-route check-clock-point check-scan-enable-reach

# each check on a bad input must fail
# The timing and power cases run on the synthesized netlists of every level.
expect_failure = if $(1); then echo "NOT CAUGHT: $(2)"; exit 1; else echo "caught: $(2)"; fi
scan_case_check = python3 -B checks/scan/scan_shift.py --top scan_case --work $(CASES)/$(1) \
  --result $(CASES)/$(1).txt --model $(CHECK_CELLS) --netlist $(CHECK_CASES)/$(1).v

# sources of a timing case, on synthesized netlists: name, levels, further lines
case_sources = mkdir -p $(CASES)/timing; printf '%s\n' "top d2d_top" "note synthesized netlists" \
  $(foreach level,$(2),"netlist $(level) build/$(level)/synth/$(level).v") $(3) > $(CASES)/timing/$(1).sources

# a timing case in functional mode: corner, clocks, constraints, sources name, result name, script
case_session = CORNER=$(1) SIGNOFF_MODE=func TIMING_CHECKS="setup hold" CLOCKS=$(2) SDC=$(3) \
  SOURCES=$(CASES)/timing/$(4).sources REPORTS=$(CASES)/timing RESULT=$(CASES)/$(5).txt \
  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/timing/$(6).tcl > $(CASES)/$(5).log 2>&1

checks-fail-demo: $(CHECK_CELLS) checks-fail-demo-timing checks-fail-demo-scan
	mkdir -p $(CASES)
	@$(call expect_failure,$(MAKE) --no-print-directory check-fourstate-unreset-valid >/dev/null,\
	  four-state run with an unreset valid)
	grep -q "^UNKNOWN d2d_n_tx_valid" $(CASES)/fourstate_unreset_valid.txt
	@$(call expect_failure,$(MAKE) --no-print-directory check-fourstate-epoch-unknown >/dev/null,\
	  four-state run with an epoch register that has no start value)
	grep -Eq "^UNKNOWN d2d_[nesw]_tx_(flit|ack) " $(CASES)/fourstate_epoch_unknown.txt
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
	@$(call expect_failure,python3 -B checks/route_results.py --level d2d_case --layout $(CHECK_CASES)/route_bad \
	  --pending $(CHECK_CASES)/route_bad/pending --result $(CASES)/route_bad.txt >/dev/null,\
	  routed layout with markers left and an unlisted setup miss)
	grep -q "3 routing markers on the routed layout" $(CASES)/route_bad.txt
	grep -q "setup slack -12.5 ps, and the pending list gives no figure under route_setup_slack_d2d_case" $(CASES)/route_bad.txt
	@$(call expect_failure,python3 -B checks/route_results.py --level d2d_case --layout $(CHECK_CASES)/route_listed \
	  --pending $(CHECK_CASES)/route_listed/pending --result $(CASES)/route_listed.txt >/dev/null,\
	  routed layout whose setup miss is worse than its pending row lists)
	grep -q "setup slack -12.5 ps is worse than the -10.0 ps that the pending row route_setup_slack_d2d_case lists" $(CASES)/route_listed.txt
	grep -q "hold slack -2.0 ps is within the -3.0 ps" $(CASES)/route_listed.txt
	@$(call expect_failure,python3 -B checks/clock_point.py --def $(CHECK_CASES)/clock_point_split.def \
	  --instances $(foreach pattern,$(CLOCK_POINT_INSTANCES),'$(pattern)') --result $(CASES)/clock_point_split.txt \
	  >/dev/null,synchronizer whose first stage takes another clock net than its second)
	grep -q "the clock pins lie on 2 nets" $(CASES)/clock_point_split.txt
	@$(call expect_failure,python3 -B checks/scan/scan_enable_reach.py --netlist $(CHECK_CASES)/scan_enable_inverted.v \
	  --top d2d_top --instances $(foreach pattern,$(SCAN_ENABLE_INSTANCES),'$(pattern)') \
	  --result $(CASES)/scan_enable_inverted.txt >/dev/null,clock root flops whose SE is not scan_en)
	grep -q "SE is scan_en inverted" $(CASES)/scan_enable_inverted.txt
	grep -q "SE comes from cell u_and" $(CASES)/scan_enable_inverted.txt
	printf '%s\n' $(fourstate_netlist_files) > $(CASES)/fourstate_netlist.f
	$(call fourstate_run,$(CASES)/fourstate_netlist.f,$(CASES)/fourstate_activity.log,\
	  --activity $(CASES)/fourstate.saif --activity-scope fourstate_tb.dut --activity-from 0)
	@$(call expect_failure,$(call power_run,d2d_top build/d2d_top/synth/d2d_top.v - constraints/d2d_top.sdc -,\
	  fourstate_tb/dut,$(CASES)/fourstate.saif,$(CASES)/fourstate.saif,$$(grep -o 'DURATION [0-9]*' \
	  $(CASES)/fourstate.saif | awk '{print $$2 / 10000, $$2 / 10000}'),$(CASES)/idle_power_same_window.txt),\
	  idle power of the top priced from one window as both idle and load)
	grep -q "idle power is 100.00% of full load" $(CASES)/idle_power_same_window.txt
	mkdir -p $(POWER)/cases
	@$(call expect_failure,$(call power_run,d2d_engine build/d2d_engine/synth/d2d_engine.v \
	  $(POWER)/cases/no_such.spef constraints/d2d_engine.sdc u_eng0,fourstate_tb/dut,$(CASES)/fourstate.saif,\
	  $(CASES)/fourstate.saif,1 1,$(POWER)/cases/idle_power_no_parasitics.txt),idle power of an engine without parasitics)
	grep -q "no $(POWER)/cases/no_such.spef for d2d_engine" $(POWER)/cases/idle_power_no_parasitics.txt
	@$(call expect_failure,$(call power_run,d2d_engine build/d2d_engine/synth/d2d_engine.v \
	  build/d2d_engine/layout/final.spef constraints/d2d_engine.sdc u_eng0,fourstate_tb/dut,$(CASES)/fourstate.saif,\
	  $(CASES)/fourstate.saif,1 1,$(POWER)/cases/idle_power_foreign_parasitics.txt),\
	  idle power of a synthesized engine with the routed engine's parasitics)
	grep -q "drivers of loaded nets in d2d_engine have no parasitics" $(POWER)/cases/idle_power_foreign_parasitics.txt
	@$(call expect_failure,python3 -B checks/power/windows.py $(CHECK_CASES)/workload_no_idle.log \
	  $(CHECK_CASES)/workload_no_idle.saif > $(POWER)/cases/workload_no_idle.txt 2>&1,workload run without an idle window)
	grep -q "printed no idle_start_ns, idle_end_ns" $(POWER)/cases/workload_no_idle.txt
	@$(call expect_failure,$(call bump_sources,$(CHECK_CASES)/bump_grid_ground_off.def,\
	  $(POWER)/cases/bump_grid_ground_off.toml) > $(POWER)/cases/bump_grid_ground_off.txt 2>&1,\
	  VSS straps 10 um off the half pitch of the bump array)
	grep -q "VSS bump at 11.08, 11.08 um has no VSS strap on M9" $(POWER)/cases/bump_grid_ground_off.txt
	perl -0pe 's/(\["M9", [\d.]+, )([\d.]+)\]/$$1 . ($$2 + 1) . "]"/e' signoff/d2d_top.toml \
	  > $(POWER)/cases/bump_sources_moved.toml
	! cmp -s signoff/d2d_top.toml $(POWER)/cases/bump_sources_moved.toml
	@$(call expect_failure,$(call bump_sources,$(top_grid),$(POWER)/cases/bump_sources_moved.toml,--check) \
	  > $(POWER)/cases/bump_sources_moved.txt 2>&1,bump feed points with one point moved off the grid)
	grep -q "are not those of the grid" $(POWER)/cases/bump_sources_moved.txt

# the scan cases, also on their own
.PHONY: checks-fail-demo-scan
checks-fail-demo-scan: $(CHECK_CELLS)
	mkdir -p $(CASES)
	@$(call expect_failure,$(call scan_case_check,scan_gated_clock) >/dev/null,scan chain behind a closed clock gate)
	grep -q "^chain 1 delay .* mismatches [1-9]" $(CASES)/scan_gated_clock.txt
	@$(call expect_failure,$(call scan_case_check,scan_broken_chain) >/dev/null,scan chain cut after its first flop)
	grep -q "chain from scan_in\[0\] stops after f0" $(CASES)/scan_broken_chain.txt

# the timing cases, also on their own
checks-fail-demo-timing:
	mkdir -p $(CASES)
	$(call case_sources,synthesized,$(CHECK_LEVELS))
	@$(call expect_failure,$(call case_session,SS,ideal,$(CHECK_CASES)/flat_timing_slow_bus.sdc,synthesized,flat_timing_slow_bus,flat_timing),\
	  flat timing with a 2 pF load on an engine bus)
	grep -q "bus engine0 setup slack" $(CASES)/flat_timing_slow_bus.txt
	$(call case_sources,no_router,d2d_engine d2d_top)
	@$(call expect_failure,$(call case_session,SS,ideal,constraints/d2d_top.sdc,no_router,flat_timing_no_router,flat_timing),\
	  flat timing without the router's netlist)
	grep -q "d2d_router is not defined and stands as an empty box" $(CASES)/flat_timing_no_router.txt
	$(call case_sources,foreign,$(CHECK_LEVELS),"parasitics - $(CHECK_CASES)/flat_timing_foreign.spef")
	@$(call expect_failure,$(call case_session,SS,ideal,constraints/d2d_top.sdc,foreign,flat_timing_foreign,flat_timing),\
	  flat timing with parasitics of another netlist)
	grep -q "flat_timing_foreign.spef under - does not match its netlist" $(CASES)/flat_timing_foreign.txt
	grep -q "drivers of loaded nets have no parasitics" $(CASES)/flat_timing_foreign.txt
	rm -rf $(CASES)/stale_signoff && mkdir -p $(CASES)/stale_signoff
	cp -r $(CHECK_CASES)/stale_signoff/layouts $(CASES)/stale_signoff/
	cd $(CASES)/stale_signoff/layouts/d2d_engine/layout && touch -d "2026-01-01 10:00" final.spef \
	  && touch -d "2026-01-01 11:00" droute.odb && touch -d "2026-01-01 12:00" final.odb final.def final.v
	@$(call expect_failure,python3 -B checks/timing/level_sources.py --top d2d_engine --corner SS \
	  --level d2d_engine=- --layouts $(CASES)/stale_signoff/layouts --signoff $(CHECK_CASES)/stale_signoff/signoff \
	  --sources $(CASES)/stale_signoff.sources --result $(CASES)/stale_signoff.txt >/dev/null,\
	  sign-off parasitics of another layout and flow parasitics older than the routed database)
	grep -q "report.json is of another" $(CASES)/stale_signoff.txt
	grep -q "final.spef is older than .*droute.odb" $(CASES)/stale_signoff.txt
	@$(call expect_failure,$(call case_session,TT,propagated,constraints/d2d_top.sdc,synthesized,clock_levels_no_tree,clock_levels),\
	  clock levels of netlists without clock trees)
	grep -q "no clock tree" $(CASES)/clock_levels_no_tree.txt
