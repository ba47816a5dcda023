# hand-off views of mlse_top, from the routed top and the sign-off runs of both levels
HANDOFF_DIR ?= build/handoff
HANDOFF_TOP ?= build/mlse_top/eco/results
# the signed-off GDS of the top, which a later release can take from elsewhere
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP)/6_final.gds
HANDOFF_TOP_SIGNOFF ?= build/signoff/mlse_top
HANDOFF_TILE_SIGNOFF ?= build/signoff/mlse_tile
HANDOFF_CPUS ?= $(TOP_CPUS)
handoff_pinning = taskset -c $(HANDOFF_CPUS)
handoff_corners := slow:SS typical:TT fast:FF

handoff_libs := $(addprefix $(HANDOFF_DIR)/mlse_top.,slow.lib typical.lib fast.lib)
handoff_spefs := $(foreach level,mlse_top mlse_tile,$(addprefix $(HANDOFF_DIR)/$(level).,slow.spef typical.spef fast.spef))
handoff_sdcs := $(addprefix $(HANDOFF_DIR)/,mlse_top.func.sdc mlse_top.shift.sdc mlse_tile.func.sdc mlse_tile.shift.sdc)
handoff_views := $(HANDOFF_DIR)/mlse_top.gds $(HANDOFF_DIR)/mlse_top.lef $(handoff_libs) \
  $(HANDOFF_DIR)/mlse_top.v $(HANDOFF_DIR)/mlse_tile.v $(handoff_spefs) $(handoff_sdcs)

# Views from the standard places follow the flow's own targets; those of an
# earlier run, kept elsewhere, are taken as they are.
handoff_database := $(HANDOFF_TOP)/6_final.odb
handoff_top_built := $(if $(filter build/mlse_top/eco/results,$(HANDOFF_TOP)),$(call stamps,mlse_top)/eco.done)
handoff_tile_built := $(if $(filter $(tile_views),$(top_views)),$(call stamps,mlse_tile)/views.done)
handoff_signed_spefs := $(foreach process,SS TT FF,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(process).spef \
  $(HANDOFF_TILE_SIGNOFF)/parasitics/$(process).spef)

.PHONY: handoff handoff-readback
handoff: $(handoff_views) $(HANDOFF_DIR)/sources.txt handoff-readback

# which sign-off runs the views come from; every input that they share must be the same file
$(HANDOFF_DIR)/sources.txt: $(handoff_views) $(HANDOFF_TOP_SIGNOFF)/report.json $(HANDOFF_TILE_SIGNOFF)/report.json \
  flow/lib/signed_inputs.py
	$(PYTHON) flow/lib/signed_inputs.py $(HANDOFF_TOP_SIGNOFF)/report.json $(handoff_database) $(HANDOFF_TOP_GDS) \
	  $(top_tile_views) $(top_views)/mlse_tile.gds constraints/mlse_top.func.sdc constraints/mlse_top.shift.sdc > $@.new \
	  || { cat $@.new; exit 1; }
	$(PYTHON) flow/lib/signed_inputs.py $(HANDOFF_TILE_SIGNOFF)/report.json $(top_views)/mlse_tile.gds \
	  constraints/mlse_tile.func.sdc constraints/mlse_tile.shift.sdc >> $@.new || { cat $@.new; exit 1; }
	cmp $(HANDOFF_TILE_SIGNOFF)/layout/final.v $(top_views)/mlse_tile.v
	echo "tile netlist: $(HANDOFF_TILE_SIGNOFF)/layout/final.v is the one that the tile's views were written from" >> $@.new
	mv $@.new $@
	cat $@

$(HANDOFF_DIR)/mlse_top.gds: $(handoff_top_built) $(handoff_tile_built) $(HANDOFF_TOP_GDS) $(top_views)/mlse_tile.gds \
  flow/lib/merge_gds.py
	mkdir -p $(HANDOFF_DIR)
	$(handoff_pinning) $(PYTHON_EXE) flow/lib/merge_gds.py $(HANDOFF_TOP_GDS) $(top_views)/mlse_tile.gds mlse_tile $@

$(HANDOFF_DIR)/mlse_top.lef: $(handoff_top_built) $(handoff_database) flow/mlse_top/abstract.tcl
	mkdir -p $(HANDOFF_DIR)
	ABSTRACT_DATABASE=$(handoff_database) ABSTRACT_LEF=$@ \
	  $(handoff_pinning) openroad -no_init -exit -no_splash -threads 1 flow/mlse_top/abstract.tcl > $(HANDOFF_DIR)/abstract.log
	tail -1 $(HANDOFF_DIR)/abstract.log

# one Liberty view a corner, each from a session with that corner alone
$(handoff_libs) &: $(handoff_top_built) $(handoff_tile_built) $(handoff_database) $(top_tile_views) $(handoff_signed_spefs) \
  flow/mlse_top/timing_view.tcl constraints/mlse_top.func.sdc
	mkdir -p $(HANDOFF_DIR)
	for pair in $(handoff_corners); do \
	  corner=$${pair%:*}; process=$${pair#*:}; \
	  VIEW_CORNER=$$corner VIEW_DATABASE=$(handoff_database) VIEW_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$$process.spef \
	    VIEW_FILE=$(HANDOFF_DIR)/mlse_top.$$corner.lib TILE_VIEWS=$(top_views) FLOW_HOME=$(FLOW_HOME) \
	    $(handoff_pinning) openroad -no_init -exit -no_splash -threads 4 flow/mlse_top/timing_view.tcl \
	    > $(HANDOFF_DIR)/$$corner.log || exit 1; \
	done

$(HANDOFF_DIR)/mlse_top.v: $(HANDOFF_TOP_SIGNOFF)/layout/final.v
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/mlse_tile.v: $(handoff_tile_built) $(top_views)/mlse_tile.v
	mkdir -p $(HANDOFF_DIR)
	cp $(top_views)/mlse_tile.v $@

$(handoff_spefs) &: $(handoff_signed_spefs)
	mkdir -p $(HANDOFF_DIR)
	for pair in $(handoff_corners); do \
	  corner=$${pair%:*}; process=$${pair#*:}; \
	  cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$process.spef $(HANDOFF_DIR)/mlse_top.$$corner.spef || exit 1; \
	  cp $(HANDOFF_TILE_SIGNOFF)/parasitics/$$process.spef $(HANDOFF_DIR)/mlse_tile.$$corner.spef || exit 1; \
	done

# Plain SDC, written by OpenSTA from the project's constraints on the layout
# and parasitics that sign-off timed, so that the reference pins that the
# sign-off helper picks are named and the file reads without the helper.
# The run's database is read rather than its netlist, because OpenROAD names
# a linked netlist's flat instances otherwise than the SPEF does, and the
# helper needs the database to leave the tiles out of the registers.
handoff_plain_sdc = PLAIN_CONSTRAINTS=$< PLAIN_FILE=$@ PLAIN_DATABASE=$(1)/layout/final.odb PLAIN_SPEF=$(1)/parasitics/SS.spef \
  PLAIN_MACRO_LIBS='$(2)' FLOW_HOME=$(FLOW_HOME) \
  $(handoff_pinning) openroad -no_init -exit -no_splash -threads 1 flow/lib/plain_sdc.tcl > $@.log || { tail -5 $@.log; exit 1; }

$(filter $(HANDOFF_DIR)/mlse_top.%,$(handoff_sdcs)): $(HANDOFF_DIR)/%.sdc: constraints/%.sdc flow/lib/plain_sdc.tcl $(handoff_tile_built) $(top_views)/mlse_tile.slow.lib \
  $(HANDOFF_TOP_SIGNOFF)/layout/final.odb $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef
	mkdir -p $(HANDOFF_DIR)
	$(call handoff_plain_sdc,$(HANDOFF_TOP_SIGNOFF),$(top_views)/mlse_tile.slow.lib)

$(filter $(HANDOFF_DIR)/mlse_tile.%,$(handoff_sdcs)): $(HANDOFF_DIR)/%.sdc: constraints/%.sdc flow/lib/plain_sdc.tcl \
  $(HANDOFF_TILE_SIGNOFF)/layout/final.odb $(HANDOFF_TILE_SIGNOFF)/parasitics/SS.spef
	mkdir -p $(HANDOFF_DIR)
	$(call handoff_plain_sdc,$(HANDOFF_TILE_SIGNOFF))

# each view read back by the tool that would use it
# OpenSTA reads each plain SDC with a tmpfs mounted over /opt/signoff, so that
# the helper is out of reach, and compares it with the project's SDC read as
# sign-off reads it.
handoff-readback: $(handoff_views)
	$(handoff_pinning) $(PYTHON_EXE) tests/handoff_readback.py $(HANDOFF_DIR) $(HANDOFF_TOP_SIGNOFF)
	for session in openroad:abstract sta:liberty sta:netlist; do \
	  tool=$${session%:*}; part=$${session#*:}; \
	  READBACK_PART=$$part HANDOFF_DIR=$(HANDOFF_DIR) READBACK_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) READBACK_OUT=$(HANDOFF_DIR) \
	    FLOW_HOME=$(FLOW_HOME) $(handoff_pinning) $$tool -no_init -exit -no_splash -threads 4 tests/handoff_readback.tcl \
	    > $(HANDOFF_DIR)/readback_$$part.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|PASS|readback|abstract|liberty|netlist|parasitics|sign-off|port|worst|not compared)' $(HANDOFF_DIR)/readback_$$part.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	for view in mlse_top.func mlse_top.shift mlse_tile.func mlse_tile.shift; do \
	  for session in openroad:signed_constraints sta:constraints; do \
	    tool=$${session%:*}; part=$${session#*:}; log=$(HANDOFF_DIR)/readback_$$view.$$part.log; \
	    command="$$tool -no_init -exit -no_splash -threads 1 tests/handoff_readback.tcl"; \
	    [ $$part = constraints ] && command="unshare -m sh -c 'mount -t tmpfs none /opt/signoff && exec $$command'"; \
	    READBACK_PART=$$part READBACK_LEVEL=$${view%.*} READBACK_MODE=$${view#*.} HANDOFF_DIR=$(HANDOFF_DIR) \
	      READBACK_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) READBACK_TILE_SIGNOFF=$(HANDOFF_TILE_SIGNOFF) READBACK_OUT=$(HANDOFF_DIR) \
	      TILE_VIEWS=$(top_views) FLOW_HOME=$(FLOW_HOME) $(handoff_pinning) sh -c "$$command" > $$log 2>&1; \
	    status=$$?; grep -E '^(FAIL|constraints|readback)' $$log; \
	    [ $$status -eq 0 ] || exit 1; \
	  done; \
	done
