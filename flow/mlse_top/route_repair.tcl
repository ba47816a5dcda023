# Repair after global routing, once the port budgets have been measured
# again. The SDC's reference pins were chosen on placement parasitics, so
# the flow's own repair would fix port hold against a stale reference.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)

# Repeaters at most 100 um apart: the sample and coefficient nets up the
# central channel spanned up to 285 um, and one buffer at their middle left
# 0.468 ns of slew at sign-off against 0.32 (run 5).
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length 100
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
