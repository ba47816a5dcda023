# paths are relative to the repository root
TARGETS := tests/targets
TARGET_OUT ?= build/own_checks
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 2
export TMPDIR := /tmp
export FLOW_HOME TARGET_OUT

# final databases, and the sign-off runs whose netlists, parasitics and ir reports are read
TILE_ODB ?= build/mlse_tile/eco/results/6_final.odb
TOP_ODB ?= build/mlse_top/eco/results/6_final.odb
TILE_RUN ?= build/tile_route/signoff_full
TOP_RUN ?= build/top_route/signoff_full
TILE_VIEWS ?= build/top_flow/abstract

# netlists, and parasitics with CORNER standing for SS, TT or FF
TILE_NETLIST ?= $(TILE_RUN)/layout/final.v
TOP_NETLIST ?= $(TOP_RUN)/layout/final.v
TILE_SPEF ?= $(TILE_RUN)/parasitics/CORNER.spef
TOP_SPEF ?= $(TOP_RUN)/parasitics/CORNER.spef

# PLACED=1 times the two databases above before they are routed, with
# netlists written from them and parasitics estimated from the placement,
# the same at every corner
placed := $(TARGET_OUT)/placed
ifeq ($(PLACED),1)
TILE_NETLIST := $(placed)/mlse_tile.v
TOP_NETLIST := $(placed)/mlse_top.v
TILE_SPEF := $(placed)/mlse_tile.spef
TOP_SPEF := $(placed)/mlse_top.spef
tile_inputs := $(TILE_SPEF)
top_inputs := $(TOP_SPEF)
endif

export TARGET_TILE_NETLIST := $(TILE_NETLIST)
export TARGET_TOP_NETLIST := $(TOP_NETLIST)
export tile_spef := $(TILE_SPEF)
export top_spef := $(TOP_SPEF)
SHELL := /bin/bash
STA := sta -no_init -no_splash -exit -threads $(THREADS)
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all clock clock-tile clock-flat flat-timing vt floorplan ir faults clock-fault timing-fault vt-fault floorplan-fault ir-fault
all: clock flat-timing vt floorplan ir

# rebuilt on every run, since the database may be another one of the same date
.PHONY: FORCE
FORCE:

$(placed)/mlse_tile.spef: $(TILE_ODB) FORCE
	mkdir -p $(dir $@)
	VIEWS_DATABASE=$< VIEWS_PREFIX=$(basename $@) $(OPENROAD) $(TARGETS)/placed_views.tcl > $(basename $@).log

$(placed)/mlse_top.spef: $(TOP_ODB) FORCE
	mkdir -p $(dir $@)
	VIEWS_DATABASE=$< VIEWS_PREFIX=$(basename $@) VIEWS_MACRO_LIB=$(TILE_VIEWS)/mlse_tile.slow.lib \
	  $(OPENROAD) $(TARGETS)/placed_views.tcl > $(basename $@).log

# Sessions of one script, each given as level, corner and mode. Every
# session runs and prints its own result, and the target fails after the
# last one if any failed.
define sessions
	mkdir -p $(TARGET_OUT)/logs
	failed=""; \
	for session in $(2); do \
	  IFS=: read level corner mode <<< "$$session"; \
	  log=$(TARGET_OUT)/logs/$(1)_$${level}_$${mode}_$${corner}.log; \
	  start=$$(date +%s); \
	  TARGET_LEVEL=$$level TARGET_CORNER=$$corner TARGET_MODE=$$mode \
	    TARGET_TILE_SPEF=$${tile_spef/CORNER/$$corner} TARGET_TOP_SPEF=$${top_spef/CORNER/$$corner} \
	    /usr/bin/time -f "memory: %M kB at most" $(STA) $(TARGETS)/$(1).tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|     |design:|parasitics:|constraints:|memory:|clock |$(1):)' $$log; \
	  echo "$$session: exit $$status, $$(( $$(date +%s) - start )) s, log $$log"; \
	  [ $$status -eq 0 ] || failed="$$failed $$session"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

clock: clock-tile clock-flat

clock-tile: $(tile_inputs)
	$(call sessions,clock_tree,tile:SS:func tile:TT:func tile:FF:func)

clock-flat: $(tile_inputs) $(top_inputs)
	$(call sessions,clock_tree,flat:SS:func flat:TT:func flat:FF:func)

flat-timing: $(tile_inputs) $(top_inputs)
	$(call sessions,flat_timing,flat:SS:func flat:FF:func flat:SS:shift flat:FF:shift)

vt:
	TARGET_TILE_ODB=$(TILE_ODB) TARGET_TOP_ODB=$(TOP_ODB) $(OPENROAD) $(TARGETS)/vt_share.tcl

floorplan:
	TARGET_TOP_ODB=$(TOP_ODB) $(OPENROAD) $(TARGETS)/top_floorplan.tcl

ir:
	$(PYTHON) $(TARGETS)/ir_placements.py --top $(TOP_RUN) --tile $(TILE_RUN)

# Each check must fail on a bad input, and these targets pass only when it
# does.
faults: clock-fault timing-fault vt-fault floorplan-fault ir-fault
fault_out := $(TARGET_OUT)/faults

# the tile's parasitics without its clock nets, named directly or through the name map
no_clock = awk '/^\*NAME_MAP/{mapped = 1} /^\*(PORTS|D_NET)/{mapped = 0} mapped && $$2 ~ /clk/{clock[$$1] = 1} \
  /^\*D_NET /{skip = ($$2 ~ /clk/ || $$2 in clock)} !skip{print} /^\*END/{skip = 0}' \
  $(subst CORNER,SS,$(TILE_SPEF)) > $(fault_out)/no_clock.spef

clock-fault: $(tile_inputs)
	mkdir -p $(fault_out)
	$(no_clock)
	TARGET_LEVEL=tile TARGET_CORNER=SS TARGET_TILE_SPEF=$(fault_out)/no_clock.spef \
	  $(STA) $(TARGETS)/clock_tree.tcl > $(fault_out)/clock.log 2>&1; test $$? -eq 2
	grep '^FAIL parasitics' $(fault_out)/clock.log

timing-fault: $(tile_inputs) $(top_inputs)
	mkdir -p $(fault_out)
	$(no_clock)
	TARGET_LEVEL=flat TARGET_CORNER=SS TARGET_MODE=func TARGET_TILE_SPEF=$(fault_out)/no_clock.spef \
	  TARGET_TOP_SPEF=$(subst CORNER,SS,$(TOP_SPEF)) $(STA) $(TARGETS)/flat_timing.tcl > $(fault_out)/timing.log 2>&1; \
	  test $$? -eq 2
	grep '^FAIL parasitics' $(fault_out)/timing.log

vt-fault: $(TILE_ODB)
	mkdir -p $(fault_out)
	FAULT_DATABASE=$(TILE_ODB) FAULT_OUTPUT=$(fault_out)/all_slvt.odb $(OPENROAD) $(TARGETS)/faults/all_slvt.tcl
	if TARGET_TILE_ODB=$(fault_out)/all_slvt.odb TARGET_TOP_ODB=$(TOP_ODB) $(OPENROAD) $(TARGETS)/vt_share.tcl \
	  > $(fault_out)/vt.log 2>&1; then cat $(fault_out)/vt.log; exit 1; fi
	cat $(fault_out)/vt.log
	grep -q '^FAIL tile' $(fault_out)/vt.log

floorplan-fault: $(TOP_ODB)
	mkdir -p $(fault_out)
	FAULT_DATABASE=$(TOP_ODB) FAULT_OUTPUT=$(fault_out)/moved_tile.odb $(OPENROAD) $(TARGETS)/faults/move_tile.tcl
	if TARGET_TOP_ODB=$(fault_out)/moved_tile.odb $(OPENROAD) $(TARGETS)/top_floorplan.tcl \
	  > $(fault_out)/floorplan.log 2>&1; then cat $(fault_out)/floorplan.log; exit 1; fi
	cat $(fault_out)/floorplan.log
	test "$$(grep -c '^FAIL' $(fault_out)/floorplan.log)" -ge 3

# the top's VDD report without tile 3
ir-fault:
	mkdir -p $(fault_out)/ir/ir
	grep -v '^pair_tile\\\[3\\\]' $(TOP_RUN)/ir/VDD.voltage.csv > $(fault_out)/ir/ir/VDD.voltage.csv
	cp $(TOP_RUN)/ir/VSS.voltage.csv $(fault_out)/ir/ir/VSS.voltage.csv
	$(PYTHON) $(TARGETS)/ir_placements.py --top $(fault_out)/ir --tile $(TILE_RUN) > $(fault_out)/ir.log; test $$? -eq 2
	cat $(fault_out)/ir.log
	grep -q '^FAIL input: .*rows for tiles \[0, 1, 2, 4, 5, 6, 7\]' $(fault_out)/ir.log
