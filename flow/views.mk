VIEW_THREADS ?= 4
VIEW_CORNERS := $(LAYOUT_CORNERS)

# The views of a routed level that a user of it takes: its stream, netlist, parasitics
# and constraints, a LEF, and a timing view for each corner. They are copied from the
# layout and its abstracts, or written from them, under build/LEVEL/views/. No view names
# a layout file as a prerequisite, so that asking for views never starts a layout stage;
# a missing or out-of-date layout file stops the target instead.

# the final stage extracts final.spef after detailed routing, then writes final.odb and
# from it final.def, final.v and final.gds, which must not be older than it (as make
# sees them); final.def and final.v must be the ones that the last final session
# logged with their digests: level
final_layout = layout=build/$(1)/layout; \
  for file in droute.odb final.spef final.odb final.def final.v final.gds logs/final.log; do \
    test -s $$layout/$$file || { echo "no $$layout/$$file"; exit 1; }; \
  done; \
  for pair in "final.spef droute.odb" "final.odb droute.odb" "final.def final.odb" "final.v final.odb" \
    "final.gds final.odb"; do \
    set -- $$pair; \
    test ! $$layout/$$2 -nt $$layout/$$1 || { echo "$$layout/$$1 is older than $$layout/$$2"; exit 1; }; \
  done; \
  for file in final.def final.v; do \
    logged=$$(grep -o "^wrote \S*$$layout/$$file sha256=\S*" $$layout/logs/final.log | tail -1 | sed 's/.*sha256=//'); \
    test -n "$$logged" || { echo "$$layout/logs/final.log records no digest of $$file"; exit 1; }; \
    test "$$(sha256sum < $$layout/$$file | cut -d' ' -f1)" = "$$logged" \
      || { echo "$$layout/$$file is not the one that $$layout/logs/final.log records"; exit 1; }; \
  done

# a partition's abstract counts only where each corner's session read the final database
# as it is now (flow/abstract.tcl, ABSTRACT_STAGE=final): level
final_abstract = layout=build/$(1)/layout; \
  for file in $(foreach corner,$(VIEW_CORNERS),abstract/$(1)_$(corner).lib) abstract/$(1).lef; do \
    test -s $$layout/$$file || { echo "no $$layout/$$file"; exit 1; }; \
    test ! $$layout/final.odb -nt $$layout/$$file \
      || { echo "$$layout/$$file is older than $$layout/final.odb"; exit 1; }; \
  done; \
  for corner in $(VIEW_CORNERS); do \
    grep -q "^read $$layout/final.odb" $$layout/logs/abstract_$$corner.log \
      || { echo "$$layout/abstract/$(1)_$$corner.lib was not written from $$layout/final.odb"; exit 1; }; \
  done

# a copy that keeps the source's time, made again when the times differ: source, view
view_copy = if [ ! -f $(2) ] || [ $(1) -nt $(2) ] || [ $(1) -ot $(2) ]; then cp -p $(1) $(2); fi

# what every level takes from its layout: level
layout_views = mkdir -p build/$(1)/views; \
  $(call view_copy,build/$(1)/layout/final.gds,build/$(1)/views/$(1).gds); \
  $(call view_copy,build/$(1)/layout/final.v,build/$(1)/views/$(1).v); \
  $(call view_copy,build/$(1)/layout/final.spef,build/$(1)/views/$(1).spef); \
  $(call view_copy,$(LAYOUT_SDC_$(1)),build/$(1)/views/$(1).sdc)

# a partition: the LEF and timing views of its abstract
views-engine: view_level := d2d_engine
views-router: view_level := d2d_router
.PHONY: views-engine views-router
views-engine views-router:
	@$(call final_layout,$(view_level))
	@$(call final_abstract,$(view_level))
	@$(call layout_views,$(view_level))
	@$(foreach corner,$(VIEW_CORNERS),$(call view_copy,build/$(view_level)/layout/abstract/$(view_level)_$(corner).lib,\
	  build/$(view_level)/views/$(view_level)_$(corner).lib);)
	@$(call view_copy,build/$(view_level)/layout/abstract/$(view_level).lef,build/$(view_level)/views/$(view_level).lef)
	ls -l $(addprefix build/$(view_level)/views/$(view_level),.gds .v .spef .sdc .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))

# the top: a timing view of each corner in a session of its own (flow/views.tcl), on the
# partitions' abstracts of that corner; the slow session also writes the LEF. A session
# runs again when any of its inputs is newer than its view, and its outputs are removed
# if it fails: corner
top_view_inputs = build/d2d_top/layout/final.odb build/d2d_top/views/d2d_top.spef $(LAYOUT_SDC_d2d_top) \
  flow/views.tcl flow/setup.tcl flow/d2d_top.cfg.tcl \
  build/d2d_engine/layout/abstract/d2d_engine_$(1).lib build/d2d_router/layout/abstract/d2d_router_$(1).lib \
  $(if $(filter slow,$(1)),build/d2d_engine/layout/abstract/d2d_engine.lef build/d2d_router/layout/abstract/d2d_router.lef)
top_view_outputs = build/d2d_top/views/d2d_top_$(1).lib $(if $(filter slow,$(1)),build/d2d_top/views/d2d_top.lef)
top_view_session = stale=; \
  for output in $(top_view_outputs); do \
    [ -s $$output ] || stale=1; \
    for input in $(top_view_inputs); do [ ! $$input -nt $$output ] || stale=1; done; \
  done; \
  if [ -n "$$stale" ]; then \
    rm -f $(top_view_outputs); \
    $(call layout_env,d2d_top) LAYOUT_THREADS=$(VIEW_THREADS) VIEW=$(1) VIEW_DIR=build/d2d_top/views \
      $(PNR_EXE) -exit flow/views.tcl > build/d2d_top/views/sessions/$(1).log 2>&1 \
      || { rm -f $(top_view_outputs); tail -40 build/d2d_top/views/sessions/$(1).log; exit 1; }; \
    for output in $(top_view_outputs); do \
      [ -s $$output ] || { echo "the $(1) session wrote no $$output"; exit 1; }; \
    done; \
  fi

.PHONY: views-top
views-top:
	@test -n "$(PNR_EXE)" || (echo "PNR_EXE is not set"; exit 1)
	@$(call final_layout,d2d_top)
	@$(foreach level,d2d_engine d2d_router,$(call final_abstract,$(level));)
	@$(call layout_views,d2d_top)
	mkdir -p build/d2d_top/views/sessions
	@$(foreach corner,$(VIEW_CORNERS),$(call top_view_session,$(corner));)
	ls -l $(addprefix build/d2d_top/views/d2d_top,.gds .v .spef .sdc .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))

views: views-engine views-router views-top
.PHONY: views
