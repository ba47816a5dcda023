# design
export DESIGN_NAME = mlse_top
export DESIGN_NICKNAME = mlse_top
export PLATFORM = asap7

# tile views: the routed tile's, written one corner a session
TILE_VIEWS ?= build/mlse_tile/views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/mlse_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/mlse_tile.slow.lib

# synthesis
include flow/mlse_top/sources.mk
export VERILOG_FILES = $(mlse_top_sources) flow/lib/clock_gate.v flow/mlse_top/clock_mux.v
export SDC_FILE = flow/mlse_top/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = flow/mlse_top/keep_copies.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/mlse_tile.slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/mlse_tile.fast.lib

# floorplan
export PRE_FLOORPLAN_TCL = flow/mlse_top/outline.tcl
export FOOTPRINT_TCL = flow/mlse_top/pins.tcl
export MACRO_PLACEMENT_TCL = flow/mlse_top/tiles.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/mlse_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets on M6 and M7: on M5 to M7 the global router put every vertical
# arm of the trunk and the H-tree on M5, whose wires have 1.5 times the
# resistance of M7's, and the tile clock pins read 385 to 388 ps after
# global routing against 337 to 340 ps on M6 and M7 (run record Top clock
# on M6 and M7). The platform's global routing script reads this at the
# floorplan.
export MIN_CLK_ROUTING_LAYER = M6

# placement
# The top's cells fill a few percent of the core, but those beside a tile
# have no M2 to M6 to the east. Packed to 66% in the west strip, they left
# 4,900 of the router's 5,200 markers there (runs/top_first_route.rst), so
# the density is low and every cell is padded.
export PLACE_DENSITY = 0.35
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 2
# the placement optimizer ignores the padding (DPL-0011 on five cells)
export ENABLE_DPO = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/mlse_top/place.tcl
export POST_GLOBAL_PLACE_TCL = flow/mlse_top/regions.tcl
# repair buffers that land over a tile move up to half a tile (82.08 um) to a channel
export DETAIL_PLACEMENT_ARGS = -max_displacement {90 90}
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = flow/mlse_top/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/mlse_top/balance.tcl
export TOP_FLOW_SDC = flow/mlse_top/flow.sdc
# the middle of the tile view's pin-to-flop insertion at the slow corner
export TILE_CLOCK_INSERTION_PS = $(shell awk -v pin=clk -f flow/mlse_top/tile_insertion.awk $(TILE_VIEWS)/mlse_tile.slow.lib)
export TILE_RING_INSERTION_PS = $(shell awk -v pin=ring_clk -f flow/mlse_top/tile_insertion.awk $(TILE_VIEWS)/mlse_tile.slow.lib)
# Sign-off's extraction read hold up to 29 ps and slews up to 50% worse than
# the flow's estimates after global routing, so both are repaired with margin.
export HOLD_SLACK_MARGIN = 30
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# routing
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/mlse_top/route_repair.tcl
# the platform gives M8 and M9 no resistance, which stops the final drop analysis
export PRE_FINAL_REPORT_TCL = flow/mlse_top/layer_rc.tcl
TILE_GDS := build/mlse_tile/eco/results/6_final.gds
ifneq ($(wildcard $(TILE_GDS)),)
export ADDITIONAL_GDS = $(TILE_GDS)
else
# until the tile is routed its cell stays empty in the top's GDS
export GDS_ALLOW_EMPTY = mlse_tile
endif
