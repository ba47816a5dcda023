set_wire_rc -clock -layer M6
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]

source flow/lib/clock_balance.tcl
source flow/mlse_top/leaves.tcl
puts "balance: [split_far_leaves 30 25] leaf buffers for far flops"

# Arrivals are compared without derates, as the tile view's insertion is
# given; the derates come back with the SDC below.
unset_timing_derate
estimate_parasitics -placement
sta::worst_slack_cmd max

# The top's own flops are built to the tiles' clock pins plus the tile's own
# insertion, so that they fall among the tile flops. Built to the pins
# alone, they came 30 to 110 ps before the tile flops that capture their
# data (run 5), and every sample and coefficient bit needed hold buffers.
set tile_pins {}
for {set pair 0} {$pair < 8} {incr pair} {
  foreach iterm [[$block findNet clock_pin_$pair] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "mlse_tile"} {
      lappend tile_pins $iterm
    }
  }
}
set pin_mean [mean_arrival $tile_pins]
set target [expr {$pin_mean + $::env(TILE_CLOCK_INSERTION_PS)}]
puts [format "balance: tile clock pins at %.1f ps, target for the top's flops %.1f ps" $pin_mean $target]

# taps first, to just under the target
set leaves {}
foreach tap [$block getInsts] {
  if {![regexp {^clock_tap_(\d)_(west|centre|east)$} [$tap getName] -> row group]} {
    continue
  }
  set flops [clock_sinks [[$tap findITerm Y] getNet]]
  set before [mean_arrival $flops]
  set added [add_delay $tap A $flops [expr {$target - 10}] 5 24]
  puts [format "balance: row %d %s, %d flops from %.1f to %.1f ps, %d delay buffers" \
    $row $group [llength $flops] $before [mean_arrival $flops] $added]
  foreach iterm $flops {
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
}

# then each leaf net whose flops are still early, by a delay chain between
# the leaf net and its flops, one pass at a time
for {set pass 0} {$pass < 3} {incr pass} {
  set added 0
  set chains 0
  dict for {net flops} $leaves {
    set early [expr {$target - [mean_arrival $flops]}]
    if {$early < 8} {
      continue
    }
    set count [expr {max(1, min(8, round($early / 14.0)))}]
    delay_chain clock_trim $flops $count
    incr added $count
    incr chains
  }
  puts "balance: pass $pass, $added delay buffers on $chains early leaf nets"
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
set arrivals {}
dict for {net flops} $leaves {
  foreach iterm $flops {
    lappend arrivals [clock_arrival $iterm]
  }
}
puts [format "balance: the top's %d flops of clk at %.1f to %.1f ps (target %.1f)" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]

# The tree builder reaches the registers behind the bank's clock gates and
# the ungated ring registers by separate trees of different depth, so the
# earlier of the two ring taps is delayed to the other.
set gated [clock_sinks [$block findNet clock_ring_gates]]
set plain [clock_sinks [$block findNet clock_ring_flops]]
if {[mean_arrival $gated] > [mean_arrival $plain]} {
  set added [add_delay [$block findInst clock_ring_flops] A $plain [mean_arrival $gated] 10 24]
} else {
  set added [add_delay [$block findInst clock_ring_gates] A $gated [mean_arrival $plain] 10 24]
}
puts [format "balance: ring registers, %d gated at %.1f ps, %d ungated at %.1f ps, %d delay buffers" \
  [llength $gated] [mean_arrival $gated] [llength $plain] [mean_arrival $plain] $added]

# The row chain reaches the tiles' ring_clk pins in ring order, each row
# later than the one before, so every tile-to-tile ring path would need hold
# buffers. Each pin is delayed to the latest one, and the top's ring
# registers to the tiles' ring flops, their own ring insertion later.
set pin_stages {}
for {set pair 0} {$pair < 8} {incr pair} {
  set stage [$block findInst clock_ring_pin_$pair]
  set pins {}
  foreach iterm [[[$stage findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  dict set pin_stages $pair [list $stage $pins]
}
set pin_target [tcl::mathfunc::max {*}[lmap {pair entry} $pin_stages {mean_arrival [lindex $entry 1]}]]
dict for {pair entry} $pin_stages {
  lassign $entry stage pins
  set before [mean_arrival $pins]
  set added [add_delay $stage A $pins $pin_target 10 24]
  puts [format "balance: tile %d ring_clk pin from %.1f to %.1f ps (target %.1f), %d delay buffers" $pair \
    $before [mean_arrival $pins] $pin_target $added]
}
set ring_target [expr {$pin_target + $::env(TILE_RING_INSERTION_PS)}]
foreach tap {clock_ring_gates clock_ring_flops} {
  set sinks [clock_sinks [$block findNet $tap]]
  set before [mean_arrival $sinks]
  set added [add_delay [$block findInst $tap] A $sinks $ring_target 10 24]
  puts [format "balance: %s from %.1f to %.1f ps (target %.1f), %d delay buffers" $tap $before \
    [mean_arrival $sinks] $ring_target $added]
}

# supply pins of the buffers added here, joined before they are held
global_connect

# The trunk, the H-tree, the taps and their delay buffers are held from here
# on. The tree builder and the delay buffers connect to them, so they are
# held only now.
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|root|middle|branch|row|pin|feed|tap|trim|ring|mux)} [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
    $net setDoNotTouch 1
  }
}

# the port budgets follow the tree
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
report_clock_latency -clocks {clk ring_clk} -digits 1

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
