source flow/lib/clock_balance.tcl

# the platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6; buffering for M5's 19 ohm/um keeps the insertion delay short
set_wire_rc -clock -layer M5

# The tree builder balances the branch-metric gates' subtrees against the
# ungated tree only coarsely: they arrived 20 to 50 ps before the ungated
# flops (tile skew 49.6 ps at SS against 40). After the tree is built, each
# gate of clk whose flops come more than 8 ps before the ungated flops' mean
# gets delay buffers ahead of its clock pin. A buffer adds about 15 ps, so a
# gate nearer than half of that stays as built. Called from the POST_CTS
# hook.
proc balance_gates {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set all [clock_sinks [[$block findBTerm clk] getNet]]
  set gates {}
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set sinks [clock_sinks $gclk]
    dict set gates $inst $sinks
    foreach iterm $sinks {
      dict set gated $iterm 1
    }
  }
  set ungated {}
  foreach iterm $all {
    if {![dict exists $gated $iterm]} {
      lappend ungated $iterm
    }
  }
  set target [mean_arrival $ungated]
  puts [format "balance: %d ungated flops of clk at %.1f ps" [llength $ungated] $target]
  set total 0
  dict for {gate sinks} $gates {
    # the ring_clk gates and gates without flops stay as built
    if {![llength $sinks] || [lsearch -exact $all [lindex $sinks 0]] < 0} {
      continue
    }
    set before [mean_arrival $sinks]
    set added [add_delay $gate CLK $sinks $target 8 12]
    incr total $added
    puts [format "balance: %s, %d flops from %.1f to %.1f ps, %d delay buffers" [$gate getName] \
      [llength $sinks] $before [mean_arrival $sinks] $added]
  }
  puts "balance: $total delay buffers ahead of the gates"
}
