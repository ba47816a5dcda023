FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
LEVEL ?= tile
export TMPDIR := /tmp

# eight cores for every flow run, so that runs repeat
NUM_CORES := 8

# DFFHQx4 has no scan twin; the platform sets this list, so it goes on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

include flow/mlse_tile/sources.mk

.PHONY: all synth floorplan place check-floorplan early cases signoff
all: tile-place

synth: $(LEVEL)-synth
floorplan: $(LEVEL)-floorplan
place: $(LEVEL)-place
check-floorplan: $(LEVEL)-check-floorplan
early: $(LEVEL)-early

cases:
	$(PYTHON) model/gen_cases.py

# each stage runs again when the hash of its own inputs changes, and every
# later stage follows; stamps are rewritten only when their content changes,
# so make's dates stand for the inputs' contents
stamps = build/$(1)/stamps
# a section runs from its heading to the next heading; comments inside it count
config_headings := design|tile views|synthesis|timing corners|floorplan|placement|clock tree|routing
config_section = awk '/^\# ($(config_headings))$$/{p = ($$0 ~ /^\# $(2)$$/); next} p' flow/$(1)/config.mk

# the text of one config section, as its stage hash reads it
.PHONY: config-section
config-section:
	@$(call config_section,$(SECTION_LEVEL),$(SECTION))

define hash_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) < /dev/null; echo '$(2)'; $(3); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

define orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/$(1)/config.mk NUM_CORES=$(NUM_CORES) \
	  WORK_HOME=$(CURDIR)/build/$(1) RESULTS_DIR=$(CURDIR)/build/$(1)/results \
	  LOG_DIR=$(CURDIR)/build/$(1)/logs REPORTS_DIR=$(CURDIR)/build/$(1)/reports \
	  OBJECTS_DIR=$(CURDIR)/build/$(1)/objects DONT_USE_CELLS='$(DONT_USE)' $(2)
endef

# tile
tile_synth_inputs := $(mlse_tile_sources) flow/lib/clock_gate.v flow/mlse_tile/sources.mk \
  flow/mlse_tile/keep_units.tcl flow/mlse_tile/flow.sdc
tile_floorplan_inputs := constraints/mlse_tile.func.sdc flow/lib/scan.tcl flow/mlse_tile/outline.tcl \
  flow/mlse_tile/pins.tcl flow/mlse_tile/floorplan.tcl flow/mlse_tile/pdn.tcl
tile_place_inputs := flow/lib/scan.tcl flow/mlse_tile/place.tcl
tile_cts_inputs := flow/lib/clock_balance.tcl flow/mlse_tile/clock.tcl flow/mlse_tile/repair.tcl flow/mlse_tile/flow.sdc \
  constraints/mlse_tile.func.sdc

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views FORCE
FORCE:

$(call stamps,mlse_tile)/synth.hash: FORCE
	$(call hash_stamp,$(tile_synth_inputs),$(NUM_CORES) $(DONT_USE),$(call config_section,mlse_tile,(design|synthesis|timing corners)))

$(call stamps,mlse_tile)/floorplan.hash: FORCE
	$(call hash_stamp,$(tile_floorplan_inputs),,$(call config_section,mlse_tile,floorplan))

$(call stamps,mlse_tile)/place.hash: FORCE
	$(call hash_stamp,$(tile_place_inputs),,$(call config_section,mlse_tile,placement))

$(call stamps,mlse_tile)/synth.done: $(call stamps,mlse_tile)/synth.hash
	$(call orfs,mlse_tile,do-yosys-canonicalize do-yosys do-1_synth)
	touch $@

$(call stamps,mlse_tile)/floorplan.done: $(call stamps,mlse_tile)/floorplan.hash $(call stamps,mlse_tile)/synth.done
	$(call orfs,mlse_tile,do-floorplan)
	touch $@

$(call stamps,mlse_tile)/place.done: $(call stamps,mlse_tile)/place.hash $(call stamps,mlse_tile)/floorplan.done
	$(call orfs,mlse_tile,do-place)
	touch $@

$(call stamps,mlse_tile)/cts.hash: FORCE
	$(call hash_stamp,$(tile_cts_inputs),,$(call config_section,mlse_tile,clock tree))

$(call stamps,mlse_tile)/route.hash: FORCE
	$(call hash_stamp,,,$(call config_section,mlse_tile,routing))

$(call stamps,mlse_tile)/cts.done: $(call stamps,mlse_tile)/cts.hash $(call stamps,mlse_tile)/place.done
	$(call orfs,mlse_tile,do-cts)
	touch $@

$(call stamps,mlse_tile)/route.done: $(call stamps,mlse_tile)/route.hash $(call stamps,mlse_tile)/cts.done
	$(call orfs,mlse_tile,do-route)
	touch $@

$(call stamps,mlse_tile)/final.done: $(call stamps,mlse_tile)/route.done
	$(call orfs,mlse_tile,do-final do-gds)
	touch $@

# one Liberty view a corner, each from a session with that corner alone
tile_views := build/mlse_tile/views
tile_views_inputs := flow/mlse_tile/views.tcl constraints/mlse_tile.func.sdc constraints/mlse_tile.shift.sdc

$(call stamps,mlse_tile)/views.hash: FORCE
	$(call hash_stamp,$(tile_views_inputs),,true)

$(call stamps,mlse_tile)/views.done: $(call stamps,mlse_tile)/views.hash $(call stamps,mlse_tile)/eco.done
	mkdir -p $(tile_views)
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(tile_views) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit -no_splash -threads $(NUM_CORES) flow/mlse_tile/views.tcl \
	    > $(tile_views)/$$corner.log || exit 1; \
	done
	cp build/mlse_tile/eco/results/6_final.gds $(tile_views)/mlse_tile.gds
	cp build/mlse_tile/eco/results/6_final.v $(tile_views)/mlse_tile.v
	cp build/mlse_tile/eco/results/6_final.spef $(tile_views)/mlse_tile.spef
	cp constraints/mlse_tile.func.sdc constraints/mlse_tile.shift.sdc $(tile_views)/
	touch $@

tile-synth: $(call stamps,mlse_tile)/synth.done
tile-floorplan: $(call stamps,mlse_tile)/floorplan.done
tile-place: $(call stamps,mlse_tile)/place.done
tile-cts: $(call stamps,mlse_tile)/cts.done
tile-route: $(call stamps,mlse_tile)/route.done
tile-final: $(call stamps,mlse_tile)/final.done
tile-views: $(call stamps,mlse_tile)/views.done

# floorplan and scan targets of a placed database
.PHONY: tile-check-floorplan tile-check-floorplan-fault tile-early
tile-check-floorplan: tile-place
	CHECK_DATABASE=build/mlse_tile/results/3_place.odb CHECK_LEVEL=tile \
	  openroad -no_init -exit -no_splash -threads 1 flow/check_floorplan.tcl

# the check must fail on a copy of the database with clk moved to the west edge
tile-check-floorplan-fault: tile-place
	mkdir -p build/flow
	openroad -no_init -exit -no_splash -threads 1 flow/move_clock_pin.tcl
	! CHECK_DATABASE=build/flow/moved_clk.odb CHECK_LEVEL=tile \
	  openroad -no_init -exit -no_splash -threads 1 flow/check_floorplan.tcl

# placed timing by unit, and a picture of the placement
.PHONY: tile-timing tile-picture
tile-timing: tile-place
	REPORT_DATABASE=build/mlse_tile/results/3_place.odb REPORT_SDC=constraints/mlse_tile.func.sdc \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -no_splash -threads $(NUM_CORES) \
	  flow/lib/report_placed.tcl > build/mlse_tile/reports/placed_timing.rpt
	sed -n '/^placed cells/,/^worst path$$/p' build/mlse_tile/reports/placed_timing.rpt

tile-picture: tile-place
	PICTURE_DATABASE=build/mlse_tile/results/3_place.odb PICTURE_BOXES=build/mlse_tile/reports/placed_boxes.txt \
	  openroad -no_init -exit -no_splash flow/lib/picture.tcl
	$(PYTHON_EXE) flow/lib/picture.py build/mlse_tile/reports/placed_boxes.txt build/mlse_tile/reports/placed.png \
	  "frontend branch_metrics acs window llr ring"

# the same pictures and targets on the routed tile
.PHONY: tile-final-picture tile-check-final
tile-final-picture: tile-eco
	PICTURE_DATABASE=build/mlse_tile/eco/results/6_final.odb PICTURE_BOXES=build/mlse_tile/reports/final_boxes.txt \
	  openroad -no_init -exit -no_splash flow/lib/picture.tcl
	$(PYTHON_EXE) flow/lib/picture.py build/mlse_tile/reports/final_boxes.txt build/mlse_tile/reports/final.png \
	  "frontend branch_metrics acs window llr ring"

tile-check-final: tile-eco
	CHECK_DATABASE=build/mlse_tile/eco/results/6_final.odb CHECK_LEVEL=tile \
	  openroad -no_init -exit -no_splash -threads 1 flow/check_floorplan.tcl

tile-early: tile-place
	signoff run signoff/mlse_tile.toml --early build/mlse_tile/results/3_place.odb --out build/flow/early_tile

# every check of a landing, as CI runs it
.PHONY: ci
ci:
	bash tests/run_ci.sh

# every level from its sources to GDS, sign-off and the own checks on the final data
signoff:
	bash tests/run_signoff.sh

include flow/mlse_top/top.mk
include flow/lib/eco.mk
include flow/lib/handoff.mk

# llr_former alone over every scale and value
.PHONY: llr-symmetry
llr-symmetry:
	$(MAKE) --no-print-directory -f tests/sim/Makefile llr-symmetry
