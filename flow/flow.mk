PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= 8
# a level's routed layout repeats exactly only at the thread count that made it
LAYOUT_THREADS_d2d_router ?= 6
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
LAYOUT_CORNERS := slow typical fast
PICTURE_EXE ?= openroad

layout_short_d2d_engine := engine
layout_short_d2d_router := router
layout_short_d2d_top := top

LAYOUT_SDC_d2d_engine ?= constraints/d2d_engine.sdc
LAYOUT_SDC_d2d_router ?= constraints/d2d_router.sdc
LAYOUT_SDC_d2d_top ?= constraints/d2d_top.sdc

# the top's flow leaves scan_en free (see its constraints); the partitions' routed
# layouts were built with it held
LAYOUT_SCAN_EN_FREE_d2d_top ?= 1

layout_env = $(if $(LAYOUT_SCAN_EN_FREE_$(1)),LAYOUT_SCAN_EN_FREE=1) LEVEL=$(1) LAYOUT_DIR=build/$(1)/layout NETLIST=build/$(1)/synth/$(1).v \
  LAYOUT_SDC=$(LAYOUT_SDC_$(1)) LEVEL_CONFIG=flow/$(1).cfg.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
  LAYOUT_THREADS=$(or $(LAYOUT_THREADS_$(1)),$(LAYOUT_THREADS)) LAYOUT_HOOKS=$(LAYOUT_HOOKS) ENGINE_LAYOUT=build/d2d_engine/layout \
  ROUTER_LAYOUT=build/d2d_router/layout

# the top's layout stages keep a hold margin at the AXI4-Lite inputs, which the shift
# mode reads against another clock than the flow's functional mode (see its constraints)
LAYOUT_AXIL_HOLD_MARGIN_d2d_top ?= 10
# and at the die-to-die inputs, whose last routes took back what the hold repair left
LAYOUT_D2D_HOLD_MARGIN_d2d_top ?= 5
# and between its core and control clocks, whose scan paths shift mode times on clk alone
LAYOUT_CROSS_HOLD_MARGIN_d2d_top ?= 20
# and the engine's at its cluster inputs, which the top reads through both levels' clock
# derates (see the engine's constraints): the top's sign-off reads these paths about
# 33 ps worse than the engine's flow does, so the margin keeps 40 ps
LAYOUT_CLUSTER_SETUP_MARGIN_d2d_engine ?= 40
# and a larger one at its cluster and scan outputs, whose wires in the top are long
LAYOUT_CLUSTER_OUTPUT_MARGIN_d2d_engine ?= 90
LAYOUT_CLUSTER_HOLD_MARGIN_d2d_engine ?= 21
LAYOUT_CLUSTER_SETUP_MARGIN_d2d_top ?= 10

# one stage: level, stage, checkpoint read
define layout_stage
build/$(1)/layout/$(2).odb: $(3) flow/$(2).tcl flow/setup.tcl flow/corners.tcl flow/die_plan.tcl \
  flow/$(1).cfg.tcl flow/flow.mk $(LAYOUT_HOOKS)
	@test -n "$(PNR_EXE)" || (echo "PNR_EXE is not set"; exit 1)
	mkdir -p build/$(1)/layout/logs
	$(call layout_env,$(1)) $(if $(LAYOUT_AXIL_HOLD_MARGIN_$(1)),LAYOUT_AXIL_HOLD_MARGIN=$(LAYOUT_AXIL_HOLD_MARGIN_$(1))) \
	  $(if $(LAYOUT_CROSS_HOLD_MARGIN_$(1)),LAYOUT_CROSS_HOLD_MARGIN=$(LAYOUT_CROSS_HOLD_MARGIN_$(1))) \
	  $(if $(LAYOUT_CLUSTER_SETUP_MARGIN_$(1)),LAYOUT_CLUSTER_SETUP_MARGIN=$(LAYOUT_CLUSTER_SETUP_MARGIN_$(1))) \
	  $(if $(LAYOUT_CLUSTER_OUTPUT_MARGIN_$(1)),LAYOUT_CLUSTER_OUTPUT_MARGIN=$(LAYOUT_CLUSTER_OUTPUT_MARGIN_$(1))) \
	  $(if $(LAYOUT_CLUSTER_HOLD_MARGIN_$(1)),LAYOUT_CLUSTER_HOLD_MARGIN=$(LAYOUT_CLUSTER_HOLD_MARGIN_$(1))) \
	  $(if $(LAYOUT_D2D_HOLD_MARGIN_$(1)),LAYOUT_D2D_HOLD_MARGIN=$(LAYOUT_D2D_HOLD_MARGIN_$(1))) $(PNR_EXE) -exit flow/$(2).tcl > build/$(1)/layout/logs/$(2).log 2>&1 \
	  || (tail -40 build/$(1)/layout/logs/$(2).log; exit 1)
	grep -h -A3 "^core area" build/$(1)/layout/reports/$(2).area.rpt 2>/dev/null || true

$(2)-$(layout_short_$(1)): build/$(1)/layout/$(2).odb
.PHONY: $(2)-$(layout_short_$(1))
endef

define layout_level
$(call layout_stage,$(1),floorplan,build/$(1)/synth/$(1).v $(LAYOUT_SDC_$(1)) flow/scan_swap.tcl)
$(call layout_stage,$(1),pdn,build/$(1)/layout/floorplan.odb)
$(call layout_stage,$(1),place,build/$(1)/layout/pdn.odb flow/scan_stitch.tcl)

doc/images/$(1)_placed.png: build/$(1)/layout/place.odb flow/picture.tcl
	mkdir -p doc/images build/$(1)/layout/logs
	$(call layout_env,$(1)) QT_QPA_PLATFORM=offscreen PICTURE=$$@ $(PICTURE_EXE) -exit flow/picture.tcl \
	  > build/$(1)/layout/logs/picture.log 2>&1 || (tail -20 build/$(1)/layout/logs/picture.log; exit 1)

picture-$(layout_short_$(1)): doc/images/$(1)_placed.png
.PHONY: picture-$(layout_short_$(1))

doc/images/$(1)_routed.png: build/$(1)/layout/final.odb flow/picture.tcl
	mkdir -p doc/images build/$(1)/layout/logs
	$(call layout_env,$(1)) QT_QPA_PLATFORM=offscreen PICTURE=$$@ PICTURE_STAGE=final $(PICTURE_EXE) -exit flow/picture.tcl \
	  > build/$(1)/layout/logs/picture_routed.log 2>&1 || (tail -20 build/$(1)/layout/logs/picture_routed.log; exit 1)

picture-routed-$(layout_short_$(1)): doc/images/$(1)_routed.png
.PHONY: picture-routed-$(layout_short_$(1))
endef

# abstract of a partition: its LEF, and a timing view for each corner, each written in
# a session of its own, from the routed layout (or an earlier stage, for a first top)
ABSTRACT_STAGE ?= final
define layout_abstract
build/$(1)/layout/abstract/$(1)_%.lib: build/$(1)/layout/$(ABSTRACT_STAGE).odb flow/abstract.tcl
	mkdir -p build/$(1)/layout/abstract build/$(1)/layout/logs
	$(call layout_env,$(1)) ABSTRACT_CORNER=$$* ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(PNR_EXE) -exit flow/abstract.tcl \
	  > build/$(1)/layout/logs/abstract_$$*.log 2>&1 || (tail -40 build/$(1)/layout/logs/abstract_$$*.log; exit 1)
	test -s $$@

abstract-$(layout_short_$(1)): $(foreach corner,$(LAYOUT_CORNERS),build/$(1)/layout/abstract/$(1)_$(corner).lib)

.PHONY: abstract-$(layout_short_$(1))
endef

$(eval $(call layout_level,d2d_engine))
$(eval $(call layout_level,d2d_router))
$(eval $(call layout_level,d2d_top))

# clock tree, global and detailed routes, and the final layout with its stream
define layout_route
$(call layout_stage,$(1),cts,build/$(1)/layout/place.odb flow/corners.tcl)
$(call layout_stage,$(1),groute,build/$(1)/layout/cts.odb flow/corners.tcl)
$(call layout_stage,$(1),droute,build/$(1)/layout/groute.odb flow/corners.tcl)
$(call layout_stage,$(1),final,build/$(1)/layout/droute.odb flow/corners.tcl)

build/$(1)/layout/final.gds build/$(1)/layout/final.def build/$(1)/layout/final.v: build/$(1)/layout/final.odb
route-$(layout_short_$(1)): build/$(1)/layout/final.odb
.PHONY: route-$(layout_short_$(1))
endef

$(eval $(call layout_route,d2d_engine))
$(eval $(call layout_route,d2d_router))
$(eval $(call layout_route,d2d_top))

# the top's stream takes in the partitions' streams
build/d2d_top/layout/final.odb: build/d2d_engine/layout/final.odb build/d2d_router/layout/final.odb

$(eval $(call layout_abstract,d2d_engine))
$(eval $(call layout_abstract,d2d_router))

# the router's engine-facing pins follow the engine's
build/d2d_router/layout/floorplan.odb: build/d2d_engine/layout/floorplan.odb

# the top places the partitions from their abstracts
build/d2d_top/layout/floorplan.odb: $(foreach level,d2d_engine d2d_router,\
  $(foreach corner,$(LAYOUT_CORNERS),build/$(level)/layout/abstract/$(level)_$(corner).lib))

# every level
place: place-engine place-router place-top

route: route-engine route-router route-top

early: early-engine early-router early-top

define early_level
early-$(layout_short_$(1)): build/$(1)/layout/place.odb
	signoff run signoff/$(1).toml --early build/$(1)/layout/place.def --out build/signoff-early/$(1)
.PHONY: early-$(layout_short_$(1))
endef

$(foreach level,d2d_engine d2d_router d2d_top,$(eval $(call early_level,$(level))))
.PHONY: place route early

# the bus plan of the routed top, written into doc/
.PHONY: bus-plan
bus-plan:
	@$(call final_layout,d2d_top)
	mkdir -p build/d2d_top/bus_plan
	$(call layout_env,d2d_top) BUS_TABLE=build/d2d_top/bus_plan/buses.tsv $(PNR_EXE) -exit flow/bus_plan.tcl \
	  > build/d2d_top/bus_plan/bus_plan.log 2>&1 || { tail -20 build/d2d_top/bus_plan/bus_plan.log; exit 1; }
	python3 -B flow/bus_plan.py --table build/d2d_top/bus_plan/buses.tsv --def build/d2d_top/layout/final.def \
	  --label "$(BUS_PLAN_LABEL)" --out doc/bus_plan.rst
