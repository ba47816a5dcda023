# port budgets count from the mean clock arrival, which exists only now that
# the tree is built; the flow has unset SDC_FILE by this step
set ::clock_tree_built 1
source $::env(TILE_FLOW_SDC)

# far leaf buffers get a copy of their branch point beside them
puts "balance: [split_far_branches clk 45] tree buffers copied beside their far loads"

# delay ahead of the early clock gates (flow/mlse_tile/clock.tcl); the
# budgets are read again, since the mean arrival moves with them
balance_gates
global_connect
source $::env(TILE_FLOW_SDC)

# tree as built, slow corner
report_clock_latency -clocks {clk ring_clk} -scenes slow -digits 1

# setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
