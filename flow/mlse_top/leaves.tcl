# The tree builder leaves some leaf nets reaching flops far from their
# buffer: one of the ring registers' spanned 178 um and gave 171 ps of clock
# slew against 60 ps. Far flops of a leaf net get a buffer of their own.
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
      # halfway between the driver and the group, so that neither net is long
      set name clock_leaf_$split
      set buffer [odb::dbInst_create $block $leaf_buffer $name]
      $buffer setLocation [expr {($driver_x + $sum_x / [llength $group]) / 2}] \
        [expr {($driver_y + $sum_y / [llength $group]) / 2}]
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

# A chain of $count delay buffers at the sinks' centre, between their net
# and the sinks. Called again on the same sinks, it lengthens the chain.
proc delay_chain {name sinks count} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  set driven [[lindex $sinks 0] getNet]
  for {set stage 0} {$stage < $count} {incr stage} {
    set index 0
    while {[$block findInst ${name}_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $cell ${name}_$index]
    $buffer setLocation $x [expr {$y + 270 * ($stage % 3 - 1)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $output
    set driven $output
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $driven
  }
}
