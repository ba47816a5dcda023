# top level, with the tile as a macro from its views
include flow/mlse_top/sources.mk

# the routed tile's views, one Liberty file a corner
TILE_VIEWS ?= build/mlse_tile/views
top_views := $(TILE_VIEWS)
top_tile_views := $(addprefix $(top_views)/mlse_tile.,lef slow.lib typical.lib fast.lib)
TOP_CPUS ?= 8-13
top_pinning := taskset -c $(TOP_CPUS)
top_cores := 6

top_synth_inputs := $(mlse_top_sources) flow/lib/clock_gate.v flow/mlse_top/clock_mux.v flow/mlse_top/sources.mk \
  flow/mlse_top/keep_copies.tcl flow/lib/scan.tcl flow/mlse_top/swap.tcl flow/mlse_top/flow.sdc constraints/mlse_top.func.sdc $(top_tile_views)
top_floorplan_inputs := flow/mlse_top/plan.tcl flow/mlse_top/outline.tcl \
  flow/mlse_top/pins.tcl flow/mlse_top/tiles.tcl flow/mlse_top/pdn.tcl
top_place_inputs := flow/lib/scan.tcl flow/mlse_top/plan.tcl flow/mlse_top/scan.tcl flow/mlse_top/place.tcl \
  flow/mlse_top/regions.tcl
top_cts_inputs := flow/lib/clock_balance.tcl flow/mlse_top/plan.tcl flow/mlse_top/clock.tcl flow/mlse_top/balance.tcl flow/mlse_top/flow.sdc \
  flow/mlse_top/tile_insertion.awk flow/mlse_top/leaves.tcl \
  constraints/mlse_top.func.sdc
top_route_inputs := flow/mlse_top/layer_rc.tcl flow/mlse_top/route_repair.tcl

# Provisional tile views from the tile's outline and pins after its
# floorplan, for a top that starts before the tile is placed and routed
# (TILE_VIEWS=build/top_flow/abstract)
provisional_views := build/top_flow/abstract
provisional_tile_views := $(addprefix $(provisional_views)/mlse_tile.,lef slow.lib typical.lib fast.lib)
tile_floorplanned := build/mlse_tile/results/2_floorplan.odb

$(provisional_tile_views) &: flow/mlse_top/tile_abstract.tcl $(tile_floorplanned)
	mkdir -p $(provisional_views)
	TILE_DATABASE=$(tile_floorplanned) TILE_VIEWS=$(provisional_views) \
	  $(top_pinning) openroad -no_init -no_splash -exit -threads 1 flow/mlse_top/tile_abstract.tcl \
	  > $(provisional_views)/abstract.log

.PHONY: top-views top-synth top-floorplan top-place top-cts top-route top-final
top-views: $(provisional_tile_views)

ifneq ($(top_views),$(provisional_views))
$(top_tile_views):
	@echo "$@ is missing: make tile-views first" >&2
	@false
endif

$(call stamps,mlse_top)/synth.hash: FORCE $(top_tile_views)
	$(call hash_stamp,$(top_synth_inputs),$(DONT_USE),$(call config_section,mlse_top,(design|tile views|synthesis|timing corners)))

$(call stamps,mlse_top)/floorplan.hash: FORCE
	$(call hash_stamp,$(top_floorplan_inputs),,$(call config_section,mlse_top,floorplan))

$(call stamps,mlse_top)/place.hash: FORCE
	$(call hash_stamp,$(top_place_inputs),,$(call config_section,mlse_top,placement))

$(call stamps,mlse_top)/synth.done: $(call stamps,mlse_top)/synth.hash
	$(top_pinning) $(call orfs,mlse_top,do-yosys-canonicalize do-yosys do-1_synth) NUM_CORES=$(top_cores)
	SWAP_DATABASE=build/mlse_top/results/1_synth.odb \
	  $(top_pinning) openroad -no_init -no_splash -exit -threads 1 flow/mlse_top/swap.tcl
	touch $@

$(call stamps,mlse_top)/floorplan.done: $(call stamps,mlse_top)/floorplan.hash $(call stamps,mlse_top)/synth.done
	$(top_pinning) $(call orfs,mlse_top,do-floorplan) NUM_CORES=$(top_cores)
	touch $@

$(call stamps,mlse_top)/place.done: $(call stamps,mlse_top)/place.hash $(call stamps,mlse_top)/floorplan.done
	$(top_pinning) $(call orfs,mlse_top,do-place) NUM_CORES=$(top_cores)
	touch $@

$(call stamps,mlse_top)/cts.hash: FORCE
	$(call hash_stamp,$(top_cts_inputs),,$(call config_section,mlse_top,clock tree))

$(call stamps,mlse_top)/route.hash: FORCE
	$(call hash_stamp,$(top_route_inputs),,$(call config_section,mlse_top,routing))

$(call stamps,mlse_top)/cts.done: $(call stamps,mlse_top)/cts.hash $(call stamps,mlse_top)/place.done
	$(top_pinning) $(call orfs,mlse_top,do-cts) NUM_CORES=$(top_cores)
	touch $@

$(call stamps,mlse_top)/route.done: $(call stamps,mlse_top)/route.hash $(call stamps,mlse_top)/cts.done
	$(top_pinning) $(call orfs,mlse_top,do-route) NUM_CORES=$(top_cores)
	touch $@

$(call stamps,mlse_top)/final.hash: FORCE
	$(call hash_stamp,flow/mlse_top/names.tcl,,true)

$(call stamps,mlse_top)/final.done: $(call stamps,mlse_top)/final.hash $(call stamps,mlse_top)/route.done
	$(top_pinning) $(call orfs,mlse_top,do-final do-gds) NUM_CORES=$(top_cores)
	NAMES_DATABASE=build/mlse_top/results/6_final.odb \
	  $(top_pinning) openroad -no_init -no_splash -exit -threads 1 flow/mlse_top/names.tcl
	touch $@

top-synth: $(call stamps,mlse_top)/synth.done
top-floorplan: $(call stamps,mlse_top)/floorplan.done
top-place: $(call stamps,mlse_top)/place.done
top-cts: $(call stamps,mlse_top)/cts.done
top-route: $(call stamps,mlse_top)/route.done
top-final: $(call stamps,mlse_top)/final.done

# the bare top grid under a uniform load, before the tiles exist
.PHONY: top-grid-drop top-timing top-picture top-final-picture top-bump-sources top-early
top-grid-drop: $(call stamps,mlse_top)/floorplan.done
	GRID_DATABASE=build/mlse_top/results/2_floorplan.odb GRID_REPORT=build/top_flow/grid_drop.rpt \
	  TILE_VIEWS=$(top_views) FLOW_HOME=$(FLOW_HOME) \
	  $(top_pinning) openroad -no_init -exit -no_splash -threads $(top_cores) flow/mlse_top/grid_drop.tcl

# placed timing at the slow corner, by pairs of units
top-timing: $(call stamps,mlse_top)/place.done
	REPORT_DATABASE=build/mlse_top/results/3_place.odb TILE_VIEWS=$(top_views) FLOW_HOME=$(FLOW_HOME) \
	  $(top_pinning) openroad -no_init -exit -no_splash -threads $(top_cores) flow/mlse_top/report_placed.tcl \
	  > build/mlse_top/reports/placed_timing.rpt
	cat build/mlse_top/reports/placed_timing.rpt

top-picture: $(call stamps,mlse_top)/place.done
	PICTURE_DATABASE=build/mlse_top/results/3_place.odb PICTURE_FILE=$(CURDIR)/build/mlse_top/reports/placed.png \
	  QT_QPA_PLATFORM=offscreen $(top_pinning) openroad -no_init -no_splash -gui flow/mlse_top/picture.tcl

top-final-picture: $(call stamps,mlse_top)/final.done
	PICTURE_DATABASE=build/mlse_top/results/6_final.odb PICTURE_FILE=$(CURDIR)/build/mlse_top/reports/final.png \
	  QT_QPA_PLATFORM=offscreen $(top_pinning) openroad -no_init -no_splash -gui flow/mlse_top/picture.tcl

# signoff/mlse_top.toml's power.sources, from the floorplan's M9 straps; the
# lists at the end of the file are replaced
top-bump-sources: $(call stamps,mlse_top)/floorplan.done
	mkdir -p build/top_flow
	SOURCES_DATABASE=build/mlse_top/results/2_floorplan.odb \
	  $(top_pinning) openroad -no_init -exit -no_splash -threads 1 flow/mlse_top/bump_sources.tcl \
	  > build/top_flow/bump_sources.log
	sed -n '/^sources\.VDD = \[/,$$p' build/top_flow/bump_sources.log > build/top_flow/bump_sources.toml
	grep -q '^sources\.VSS = \[' build/top_flow/bump_sources.toml
	sed '/^sources\.VDD = \[/,$$d' signoff/mlse_top.toml | cat - build/top_flow/bump_sources.toml > build/top_flow/mlse_top.toml
	mv build/top_flow/mlse_top.toml signoff/mlse_top.toml

top-early: $(call stamps,mlse_top)/place.done
	$(top_pinning) signoff run signoff/mlse_top.toml -D tile_views=$(top_views) \
	  --early build/mlse_top/results/3_place.odb --out build/top_flow/early

# clock arrivals of the routed top at each corner, one corner a session
.PHONY: top-clock-report
top-clock-report: $(call stamps,mlse_top)/eco.done
	for corner in slow typical fast; do \
	  REPORT_CORNER=$$corner REPORT_DATABASE=build/mlse_top/eco/results/6_final.odb \
	    REPORT_SPEF=build/mlse_top/eco/results/6_final.spef TILE_VIEWS=$(top_views) FLOW_HOME=$(FLOW_HOME) \
	    $(top_pinning) openroad -no_init -exit -no_splash -threads 1 flow/mlse_top/report_clock.tcl \
	    | grep "^$$corner:" || exit 1; \
	done | tee build/mlse_top/reports/clock_arrivals.rpt

# the routed die: the tiles' units, the top's own logic by module, the clock
# tree's cells and the trunk and H-tree
top_picture_groups := frontend branch_metrics acs window llr ring samples bank loader packer logic clock trunk
.PHONY: top-die-picture
top-die-picture: $(call stamps,mlse_top)/eco.done $(call stamps,mlse_tile)/eco.done
	PICTURE_DATABASE=build/mlse_tile/eco/results/6_final.odb PICTURE_BOXES=build/mlse_tile/reports/final_boxes.txt \
	  $(top_pinning) openroad -no_init -exit -no_splash flow/lib/picture.tcl
	PICTURE_DATABASE=build/mlse_top/eco/results/6_final.odb PICTURE_BOXES=build/mlse_top/reports/die_boxes.txt \
	  $(top_pinning) openroad -no_init -exit -no_splash flow/mlse_top/die_picture.tcl
	$(PYTHON_EXE) flow/lib/picture.py build/mlse_top/reports/die_boxes.txt build/mlse_top/reports/die.png \
	  "$(top_picture_groups)" build/mlse_tile/reports/final_boxes.txt
