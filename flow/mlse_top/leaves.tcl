# The tree builder leaves some leaf nets reaching flops far from their
# buffer: one of the ring registers' spanned 178 um and gave 171 ps of clock
# slew against 60 ps. Far flops of a leaf net get a buffer at the middle of
# their group.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_far_leaves {reach_um group_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set group_size [expr {$group_um * $dbu}]
  set leaf_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
      continue
    }
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [pin_location $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [list $iterm $x $y]
      }
    }
    while {[llength $far]} {
      lassign [lindex $far 0] first first_x first_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $group_size} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set name clock_leaf_$split
      set buffer [odb::dbInst_create $block $leaf_buffer $name]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block ${name}_net]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      puts [format "leaves: %s drives %d flops of %s" $name [llength $group] [$net getName]]
      incr split
    }
  }
  return $split
}
