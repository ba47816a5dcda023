# Clock balancing after the tree builder, shared by both levels. Arrivals are
# read from the timing graph in ps, at the corner the session times.

proc clock_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# flops and macro clock pins below a net, through the tree's buffers and gates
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

# Delay buffers go in just ahead of pin $pin of a tree stage, one at a time,
# until the mean arrival at its sinks is within $tolerance ps of the target,
# at most $limit of them.
proc add_delay {stage pin sinks target tolerance limit} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  lassign [$stage getLocation] x y
  set added 0
  set index 0
  while {$target - [mean_arrival $sinks] >= $tolerance && $added < $limit} {
    while {[$block findInst [$stage getName]_delay_$index] ne "NULL"} {
      incr index
    }
    set delay [odb::dbInst_create $block $cell [$stage getName]_delay_$index]
    $delay setLocation $x [expr {$y + ($added % 2 ? 270 : -270)}]
    $delay setPlacementStatus PLACED
    set chain [[$stage findITerm $pin] getNet]
    set link [odb::dbNet_create $block [$stage getName]_link_$index]
    $link setSigType CLOCK
    [$stage findITerm $pin] disconnect
    [$delay findITerm A] connect $chain
    [$delay findITerm Y] connect $link
    [$stage findITerm $pin] connect $link
    estimate_parasitics -placement
    incr added
  }
  return $added
}
