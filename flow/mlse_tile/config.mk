# design
export DESIGN_NAME = mlse_tile
export DESIGN_NICKNAME = mlse_tile
export PLATFORM = asap7

# synthesis
include flow/mlse_tile/sources.mk
export VERILOG_FILES = $(mlse_tile_sources) flow/lib/clock_gate.v
export SDC_FILE = flow/mlse_tile/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 100000000
export SYNTH_CANONICALIZE_TCL = flow/mlse_tile/keep_units.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
export PRE_FLOORPLAN_TCL = flow/mlse_tile/outline.tcl
export FOOTPRINT_TCL = flow/mlse_tile/pins.tcl
export POST_FLOORPLAN_TCL = flow/mlse_tile/floorplan.tcl
export PDN_TCL = flow/mlse_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/mlse_tile/place.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = flow/mlse_tile/clock.tcl
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/mlse_tile/repair.tcl
export TILE_FLOW_SDC = flow/mlse_tile/flow.sdc
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_CLK_ROUTING_LAYER = M4
