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

# The tree builder can hang leaf buffers on a branch point far away, where
# their wires slow every load of that point (port registers at the tile's
# west edge, 54 to 94 um from their branch point, came 15 ps after every
# other flop). For each tree buffer below port $clock with two or more
# buffer loads over $distance um away, a copy of it on the same input net
# drives them, placed midway between the buffer and their centroid. A single
# far load stays, since a copy for it alone would come early.
proc split_far_branches {clock distance} {
  set block [ord::get_db_block]
  set limit [expr {$distance * [$block getDbUnitsPerMicron]}]
  set buffers {}
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }

  set split 0
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lassign [$buffer getLocation] x y
    set far {}
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$load getMaster] getName]]} {
        continue
      }
      lassign [$load getLocation] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $limit} {
        lappend far $iterm
      }
    }
    if {[llength $far] < 2} {
      continue
    }

    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set count [llength $far]
    set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_far]
    $copy setLocation [expr {($x + $sum_x / $count) / 2}] [expr {($y + $sum_y / $count) / 2}]
    $copy setPlacementStatus PLACED
    set branch [odb::dbNet_create $block [$buffer getName]_far_net]
    $branch setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $branch
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $branch
    }
    incr split
  }
  return $split
}
