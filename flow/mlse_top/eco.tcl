source flow/lib/eco.tcl
eco_load $::env(TOP_FLOW_SDC)

eco_extract before
eco_report before 55
eco_start

puts "eco: [eco_split_far_loads 55 20 30] buffers for far clock loads"

repair_design -slew_margin 20 -cap_margin 10

# Scan shift measures the port budgets from an earlier mean clock arrival
# than the functional mode (about 16 ps earlier at FF), so the sample inputs
# are repaired for hold against a minimum delay 20 ps lower.
set sample_inputs [get_ports {smp_vld smp_i[*] smp_q[*]}]
set_input_delay {*}$core_clock -min -20 $sample_inputs
# The scan outputs are repaired against a minimum delay 20 ps higher: in
# shift at FF, flat timing (every tile's flops in the mean clock arrival)
# read scan_out[42], fed by the last flop of the top's ring chain, at
# -13.8 ps, where the top's own sign-off, on the tiles' views, passed.
for {set bit 0} {$bit < 43} {incr bit} {
  set clock [expr {$bit in $ring_scan_bits ? $ring_clock : $core_clock}]
  set_output_delay {*}$clock -min 20 [get_ports "scan_out\[$bit\]"]
}
repair_timing -hold -hold_margin 15
set_input_delay {*}$core_clock -min 0 $sample_inputs
for {set bit 0} {$bit < 43} {incr bit} {
  set clock [expr {$bit in $ring_scan_bits ? $ring_clock : $core_clock}]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$bit\]"]
}

# The extracted parasitics leave the nets that the repairs create without
# wires, and a repair buffer was then left driving 140 um. Those nets are
# repaired again on placement estimates. These alone missed six of the
# extracted slew violations, so the first repair stays on extraction.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10

eco_legalize
eco_new_cells
eco_unroute
eco_route
eco_finish

eco_extract after
eco_report after 55
