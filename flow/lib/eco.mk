# The ECO writes a folder of its own, from which ORFS's final report and GDS
# merge run, so that it reads the final stage's database and never its own.
eco_dir = $(CURDIR)/build/$(1)/eco

define eco_orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/$(1)/config.mk NUM_CORES=$(NUM_CORES) \
	  WORK_HOME=$(call eco_dir,$(1)) RESULTS_DIR=$(call eco_dir,$(1))/results \
	  LOG_DIR=$(call eco_dir,$(1))/logs REPORTS_DIR=$(call eco_dir,$(1))/reports \
	  OBJECTS_DIR=$(call eco_dir,$(1))/objects DONT_USE_CELLS='$(DONT_USE)' $(2)
endef

# the ECO script, then the final report and GDS of its database
define eco_stage
	ECO_DATABASE=build/$(1)/results/6_final.odb $(3) $(call eco_orfs,$(1),run RUN_SCRIPT=flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=6_eco) $(2)
	$(3) $(call eco_orfs,$(1),do-6_report do-gds) $(2)
endef

tile_eco_inputs := flow/lib/eco.tcl flow/mlse_tile/eco.tcl flow/mlse_tile/flow.sdc constraints/mlse_tile.func.sdc
top_eco_inputs := flow/lib/eco.tcl flow/mlse_top/eco.tcl flow/mlse_top/flow.sdc constraints/mlse_top.func.sdc

.PHONY: tile-eco top-eco

$(call stamps,mlse_tile)/eco.hash: FORCE
	$(call hash_stamp,$(tile_eco_inputs),,true)

$(call stamps,mlse_tile)/eco.done: $(call stamps,mlse_tile)/eco.hash $(call stamps,mlse_tile)/final.done
	$(call eco_stage,mlse_tile)
	touch $@

$(call stamps,mlse_top)/eco.hash: FORCE
	$(call hash_stamp,$(top_eco_inputs),,true)

$(call stamps,mlse_top)/eco.done: $(call stamps,mlse_top)/eco.hash $(call stamps,mlse_top)/final.done
	$(call eco_stage,mlse_top,NUM_CORES=$(top_cores),$(top_pinning))
	NAMES_DATABASE=$(call eco_dir,mlse_top)/results/6_final.odb \
	  $(top_pinning) openroad -no_init -no_splash -exit -threads 1 flow/mlse_top/names.tcl
	touch $@

tile-eco: $(call stamps,mlse_tile)/eco.done
top-eco: $(call stamps,mlse_top)/eco.done
