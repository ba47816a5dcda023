set_wire_rc -clock -layer M6
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]

source flow/mlse_top/leaves.tcl
puts "balance: [split_far_leaves 40 30] leaf buffers for far flops"
estimate_parasitics -placement

proc clock_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# arrivals in ps, from the timing graph
sta::worst_slack_cmd max

# flops and gates below a net, through the tree's buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      lappend sinks $iterm
      continue
    }
    # the tree builder's dummy loads drive nothing
    if {$output ne "NULL"} {
      lappend sinks {*}[clock_sinks $output]
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Delay buffers go in just ahead of a tree buffer, one at a time, until the
# mean arrival at its sinks is within 10 ps of the target.
proc add_delay {stage sinks target} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  lassign [$stage getLocation] x y
  set added 0
  set index 0
  while {$target - [mean_arrival $sinks] >= 10 && $added < 24} {
    while {[$block findInst [$stage getName]_delay_$index] ne "NULL"} {
      incr index
    }
    set delay [odb::dbInst_create $block $cell [$stage getName]_delay_$index]
    $delay setLocation $x [expr {$y + ($added % 2 ? 270 : -270)}]
    $delay setPlacementStatus PLACED
    set chain [[$stage findITerm A] getNet]
    set link [odb::dbNet_create $block [$stage getName]_link_$index]
    $link setSigType CLOCK
    [$stage findITerm A] disconnect
    [$delay findITerm A] connect $chain
    [$delay findITerm Y] connect $link
    [$stage findITerm A] connect $link
    estimate_parasitics -placement
    incr added
  }
  return $added
}

# Each tap of the top's own flops is delayed until they lie the tile's own
# insertion after the row's tile pins, at the slow corner.
foreach tap [$block getInsts] {
  if {![regexp {^clock_tap_(\d)_(west|centre|east)$} [$tap getName] -> row group]} {
    continue
  }
  set tiles {}
  foreach pair [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
    foreach iterm [[$block findNet clock_pin_$pair] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "mlse_tile"} {
        lappend tiles $iterm
      }
    }
  }
  set flops [clock_sinks [[$tap findITerm Y] getNet]]
  set target [expr {[mean_arrival $tiles] + $::env(TILE_CLOCK_INSERTION_PS)}]
  set added [add_delay $tap $flops $target]
  puts [format "balance: row %d %s, tile pins %.1f ps, %d flops at %.1f ps (target %.1f), %d delay buffers" \
    $row $group [mean_arrival $tiles] [llength $flops] [mean_arrival $flops] $target $added]
}

# The tree builder reaches the registers behind the bank's clock gates and
# the ungated ring registers by separate trees of different depth, so the
# earlier of the two ring taps is delayed to the other.
set gated [clock_sinks [$block findNet clock_ring_gates]]
set plain [clock_sinks [$block findNet clock_ring_flops]]
if {[mean_arrival $gated] > [mean_arrival $plain]} {
  set added [add_delay [$block findInst clock_ring_flops] $plain [mean_arrival $gated]]
} else {
  set added [add_delay [$block findInst clock_ring_gates] $gated [mean_arrival $plain]]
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
  set added [add_delay $stage $pins $pin_target]
  puts [format "balance: tile %d ring_clk pin from %.1f to %.1f ps (target %.1f), %d delay buffers" $pair \
    $before [mean_arrival $pins] $pin_target $added]
}
set ring_target [expr {$pin_target + $::env(TILE_RING_INSERTION_PS)}]
foreach tap {clock_ring_gates clock_ring_flops} {
  set sinks [clock_sinks [$block findNet $tap]]
  set before [mean_arrival $sinks]
  set added [add_delay [$block findInst $tap] $sinks $ring_target]
  puts [format "balance: %s from %.1f to %.1f ps (target %.1f), %d delay buffers" $tap $before \
    [mean_arrival $sinks] $ring_target $added]
}

# supply pins of the buffers added here, joined before they are held
global_connect

# The trunk, the H-tree, the taps and their delay buffers are held from here
# on. The tree builder and the delay buffers connect to them, so they are
# held only now.
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|root|branch|row|pin|feed|tap|ring|mux)} [$net getName]]} {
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
