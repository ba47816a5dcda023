source flow/lib/eco.tcl
eco_load $::env(TILE_FLOW_SDC)

eco_extract before
eco_report before 55
eco_start

puts "eco: [eco_split_far_loads 55 40 30] buffers for far clock loads"

repair_design -slew_margin 20 -cap_margin 10

# Hold inside the tile reads 4 to 6 ps worse in the flat top than alone, so
# the margin is kept at the tree step's 15 ps.
repair_timing -hold -hold_margin 15

# The extracted parasitics leave the nets that the repairs create without
# wires, so those nets are repaired again on placement estimates.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10

eco_legalize
eco_new_cells
eco_unroute
eco_route
eco_finish

eco_extract after
eco_report after 55
