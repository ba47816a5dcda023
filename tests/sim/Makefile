# paths are relative to the repository root
SIM := tests/sim
SIM_OUT ?= build/sim_checks
PYTHON ?= python3
export TMPDIR := /tmp

# final databases by default; a placed database or a netlist can stand in
TILE_ODB ?= build/mlse_tile/eco/results/6_final.odb
TOP_ODB ?= build/mlse_top/eco/results/6_final.odb
TILE_NETLIST ?= $(SIM_OUT)/tile/$(notdir $(basename $(TILE_ODB))).v
TOP_NETLIST ?= $(SIM_OUT)/top/$(notdir $(basename $(TOP_ODB))).v

# Icarus builds a netlist of eight tiles in about half an hour, and Verilator in minutes
SCAN_SIM_TILE ?= icarus
SCAN_SIM_TOP ?= verilator
VERILATOR_JOBS ?= 2
SEED ?= 1

IVERILOG := iverilog -g2012 -Itb
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
tile_rtl := $(call design_files,mlse_tile)
top_rtl := $(call design_files,mlse_top)

# a run passes only on its own pass line
define passes
	tail -n 12 $(1)
	grep -q '^$(2)' $(1)
	! grep -q 'FAIL' $(1)
endef

.PHONY: sim-checks reset-rtl reset-netlist scan-sim sim-faults reset-fault scan-fault models-check \
  reset-rtl-tile reset-rtl-top reset-netlist-tile reset-netlist-top scan-tile scan-top
sim-checks: reset-rtl reset-netlist scan-sim sim-faults

reset-rtl: reset-rtl-tile reset-rtl-top
reset-netlist: reset-netlist-tile reset-netlist-top
scan-sim: scan-tile scan-top
sim-faults: reset-fault scan-fault

# netlists from databases, without the cells that carry no logic
$(SIM_OUT)/tile/$(notdir $(basename $(TILE_ODB))).v: $(TILE_ODB) $(SIM)/write_netlist.tcl
	mkdir -p $(dir $@)
	NETLIST_DATABASE=$< NETLIST_FILE=$@ openroad -no_init -no_splash -exit -threads 1 $(SIM)/write_netlist.tcl

$(SIM_OUT)/top/$(notdir $(basename $(TOP_ODB))).v: $(TOP_ODB) $(SIM)/write_netlist.tcl
	mkdir -p $(dir $@)
	NETLIST_DATABASE=$< NETLIST_FILE=$@ openroad -no_init -no_splash -exit -threads 1 $(SIM)/write_netlist.tcl

# four-state reset simulation, RTL
reset-rtl-tile: $(SIM)/reset_tile_tb.sv $(tile_rtl)
	mkdir -p $(SIM_OUT)/reset_rtl_tile
	$(IVERILOG) -s reset_tile_tb -o $(SIM_OUT)/reset_rtl_tile/sim.vvp $^
	vvp -n $(SIM_OUT)/reset_rtl_tile/sim.vvp > $(SIM_OUT)/reset_rtl_tile/sim.log 2>&1
	$(call passes,$(SIM_OUT)/reset_rtl_tile/sim.log,RESET CHECK PASS)

reset-rtl-top: $(SIM)/reset_top_tb.sv $(top_rtl)
	mkdir -p $(SIM_OUT)/reset_rtl_top
	$(IVERILOG) -s reset_top_tb -o $(SIM_OUT)/reset_rtl_top/sim.vvp $^
	vvp -n $(SIM_OUT)/reset_rtl_top/sim.vvp > $(SIM_OUT)/reset_rtl_top/sim.log 2>&1
	$(call passes,$(SIM_OUT)/reset_rtl_top/sim.log,RESET CHECK PASS)

# four-state reset simulation, netlists with the own cell models
reset-netlist-tile: $(SIM)/reset_tile_tb.sv $(TILE_NETLIST) $(SIM)/cell_models.py
	mkdir -p $(SIM_OUT)/reset_netlist_tile
	$(PYTHON) $(SIM)/cell_models.py $(SIM_OUT)/reset_netlist_tile/cells.v $(TILE_NETLIST)
	$(IVERILOG) -s reset_tile_tb -o $(SIM_OUT)/reset_netlist_tile/sim.vvp $(SIM)/reset_tile_tb.sv \
	  $(TILE_NETLIST) $(SIM_OUT)/reset_netlist_tile/cells.v
	vvp -n $(SIM_OUT)/reset_netlist_tile/sim.vvp > $(SIM_OUT)/reset_netlist_tile/sim.log 2>&1
	$(call passes,$(SIM_OUT)/reset_netlist_tile/sim.log,RESET CHECK PASS)

reset-netlist-top: $(SIM)/reset_top_tb.sv $(TOP_NETLIST) $(TILE_NETLIST) $(SIM)/cell_models.py
	mkdir -p $(SIM_OUT)/reset_netlist_top
	$(PYTHON) $(SIM)/cell_models.py $(SIM_OUT)/reset_netlist_top/cells.v $(TOP_NETLIST) $(TILE_NETLIST)
	$(IVERILOG) -s reset_top_tb -o $(SIM_OUT)/reset_netlist_top/sim.vvp $(SIM)/reset_top_tb.sv \
	  $(TOP_NETLIST) $(TILE_NETLIST) $(SIM_OUT)/reset_netlist_top/cells.v
	vvp -n $(SIM_OUT)/reset_netlist_top/sim.vvp > $(SIM_OUT)/reset_netlist_top/sim.log 2>&1
	$(call passes,$(SIM_OUT)/reset_netlist_top/sim.log,RESET CHECK PASS)

# Scan shift through every chain. The chains are traced in the netlist
# first, and the bench compares each one's delay and polarity with that.
define scan_icarus
	$(IVERILOG) -s scan_tb -I$(1) $(3) -o $(1)/sim.vvp $(SIM)/scan_tb.sv $(2) $(1)/cells.v
	vvp -n $(1)/sim.vvp +seed=$(SEED) > $(1)/sim.log 2>&1
endef

define scan_verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  -j $(VERILATOR_JOBS) --build-jobs $(VERILATOR_JOBS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module scan_tb -I$(1) $(3) -Mdir $(1)/obj $(SIM)/scan_tb.sv $(2) $(1)/cells.v > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; exit 1; }
	$(1)/obj/Vscan_tb +verilator+rand+reset+2 +verilator+seed+$(SEED) +seed=$(SEED) > $(1)/sim.log 2>&1
endef

define scan_run
	mkdir -p $(1)
	$(PYTHON) $(SIM)/scan_chains.py $(2) $(1)/chains.rpt $(1)/chains.svh $(3)
	$(PYTHON) $(SIM)/cell_models.py $(1)/cells.v $(3)
	$(call scan_$(4),$(1),$(3),$(5))
	$(call passes,$(1)/sim.log,SCAN PASS)
endef

scan-tile: $(SIM)/scan_tb.sv $(TILE_NETLIST) $(SIM)/scan_chains.py $(SIM)/cell_models.py
	$(call scan_run,$(SIM_OUT)/scan_tile,mlse_tile,$(TILE_NETLIST),$(SCAN_SIM_TILE),)

scan-top: $(SIM)/scan_tb.sv $(TOP_NETLIST) $(TILE_NETLIST) $(SIM)/scan_chains.py $(SIM)/cell_models.py
	$(call scan_run,$(SIM_OUT)/scan_top,mlse_top,$(TOP_NETLIST) $(TILE_NETLIST),$(SCAN_SIM_TOP),-DSCAN_TOP)

# Each check must fail on a bad input, and these targets pass only when it
# does: a lost reset on the tile's control request, and a tile netlist in
# which one scan flop has its scan enable tied low.
reset-fault: $(SIM)/reset_tile_tb.sv $(SIM)/faults/lost_reset.patch $(tile_rtl)
	rm -rf $(SIM_OUT)/reset_fault
	mkdir -p $(SIM_OUT)/reset_fault
	cp -r rtl $(SIM_OUT)/reset_fault/rtl
	patch -d $(SIM_OUT)/reset_fault -p1 < $(SIM)/faults/lost_reset.patch
	$(IVERILOG) -s reset_tile_tb -o $(SIM_OUT)/reset_fault/sim.vvp $(SIM)/reset_tile_tb.sv \
	  $(addprefix $(SIM_OUT)/reset_fault/,$(tile_rtl))
	vvp -n $(SIM_OUT)/reset_fault/sim.vvp > $(SIM_OUT)/reset_fault/sim.log 2>&1
	tail -n 4 $(SIM_OUT)/reset_fault/sim.log
	grep -q '^RESET CHECK FAIL' $(SIM_OUT)/reset_fault/sim.log
	grep -q 'llr_vld is x' $(SIM_OUT)/reset_fault/sim.log

scan-fault: $(SIM)/scan_tb.sv $(SIM)/faults/scan_enable.sed $(TILE_NETLIST)
	mkdir -p $(SIM_OUT)/scan_fault
	sed -f $(SIM)/faults/scan_enable.sed $(TILE_NETLIST) > $(SIM_OUT)/scan_fault/netlist.v
	test "$$(grep -c "SE(1'b0)" $(SIM_OUT)/scan_fault/netlist.v)" = 1
	if $(MAKE) -f $(SIM)/Makefile scan-tile TILE_NETLIST=$(SIM_OUT)/scan_fault/netlist.v SIM_OUT=$(SIM_OUT)/scan_fault \
	  SCAN_SIM_TILE=icarus > $(SIM_OUT)/scan_fault/make.log 2>&1; then exit 1; fi
	tail -n 8 $(SIM_OUT)/scan_fault/scan_tile/sim.log
	grep -q '^SCAN FAIL: 1 of 5 chains' $(SIM_OUT)/scan_fault/scan_tile/sim.log

# the combinational models against the kit's own Liberty functions
LIBERTY_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_HOME ?= /opt/orfs/flow
models-check: $(SIM)/cell_models.py
	mkdir -p $(SIM_OUT)/models
	for group in AO OA SIMPLE INVBUF; do \
	  zcat $(LIBERTY_DIR)/asap7sc7p5t_$${group}_LVT_TT_nldm_*.lib.gz > $(SIM_OUT)/models/$$group.lib || exit 1; \
	done
	sed -n 's/^ *cell *( *\([A-Za-z0-9_]*\) *).*/\1/p' $(SIM_OUT)/models/*.lib > $(SIM_OUT)/models/cells.txt
	sed 's/^/ /; s/$$/ x ();/' $(SIM_OUT)/models/cells.txt > $(SIM_OUT)/models/instances.v
	$(PYTHON) $(SIM)/cell_models.py $(SIM_OUT)/models/models.v $(SIM_OUT)/models/instances.v
	sed -i 's/^module \([A-Za-z0-9_]*\) /module own_\1 /' $(SIM_OUT)/models/models.v
	{ echo "read_liberty $(SIM_OUT)/models/AO.lib $(SIM_OUT)/models/OA.lib $(SIM_OUT)/models/SIMPLE.lib $(SIM_OUT)/models/INVBUF.lib"; \
	  echo "read_verilog $(SIM_OUT)/models/models.v"; \
	  while read cell; do \
	    echo "miter -equiv -flatten -make_assert $$cell own_$$cell miter_$$cell"; \
	    echo "sat -verify -prove-asserts miter_$$cell"; \
	  done < $(SIM_OUT)/models/cells.txt; } > $(SIM_OUT)/models/check.ys
	yosys -q -l $(SIM_OUT)/models/check.log -s $(SIM_OUT)/models/check.ys
	echo "$$(grep -c 'SUCCESS' $(SIM_OUT)/models/check.log) of $$(wc -l < $(SIM_OUT)/models/cells.txt) cells equal to their Liberty function"
	test "$$(grep -c 'SUCCESS' $(SIM_OUT)/models/check.log)" = "$$(wc -l < $(SIM_OUT)/models/cells.txt)"

# llr_former alone over every scale and value
.PHONY: llr-symmetry
LLR_RTL ?= rtl
llr-symmetry: $(SIM)/llr_symmetry_tb.sv
	rm -rf $(SIM_OUT)/symmetry
	mkdir -p $(SIM_OUT)/symmetry
	verilator --binary --timing -Wno-fatal -j 1 --top-module llr_symmetry_tb -Mdir $(SIM_OUT)/symmetry/obj \
	  $(LLR_RTL)/mlse_pkg.sv $(LLR_RTL)/clock_gate.sv $(LLR_RTL)/llr_former.sv $< > $(SIM_OUT)/symmetry/build.log 2>&1 \
	  || { tail -n 20 $(SIM_OUT)/symmetry/build.log; echo "LLR SYMMETRY FAIL: the bench did not build"; exit 1; }
	@$(SIM_OUT)/symmetry/obj/Vllr_symmetry_tb > $(SIM_OUT)/symmetry/run.log 2>&1; \
	  status=$$?; \
	  grep -v '^LLR SYMMETRY' $(SIM_OUT)/symmetry/run.log | tail -n 25; \
	  grep '^LLR SYMMETRY' $(SIM_OUT)/symmetry/run.log || echo "LLR SYMMETRY FAIL: no verdict, exit status $$status"; \
	  [ $$status -eq 0 ] && grep -q '^LLR SYMMETRY PASS' $(SIM_OUT)/symmetry/run.log
