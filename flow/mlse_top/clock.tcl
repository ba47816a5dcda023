source flow/mlse_top/plan.tcl

set plan [top_plan]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set origins [dict get $plan origins]
set tile_width [dict get $plan tile_width]
set channel_x [dict get $plan channel_x]
set channel_y [dict get $plan channel_y]

# The placement regions have done their work. Tree and repair buffers join
# no group, and the detailed placer would push them out of the central
# channel, so the regions go before the tree is built.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

proc tree_buffer {name master x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc tree_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Every branch node lies on the centre line of the central channel. A tile's
# clock pin is at the middle of its south edge, and each row's node sits in
# the channel below it, half a channel under the pins.
set centre_x [expr {[lindex $origins 0 0] + $tile_width + $channel_x / 2}]
set row_nodes {}
for {set row 0} {$row < 4} {incr row} {
  lappend row_nodes [expr {[lindex $origins [expr {2 * $row}] 1] - $channel_y / 2}]
}
set lower_node [expr {([lindex $row_nodes 0] + [lindex $row_nodes 1]) / 2}]
set upper_node [expr {([lindex $row_nodes 2] + [lindex $row_nodes 3]) / 2}]
set root_y [expr {($lower_node + $upper_node) / 2}]
set west [dict get $plan west]
set east_edge [expr {[lindex $origins 1 0] + $tile_width + [dict get $plan halo]}]
set buffer BUFx16f_ASAP7_75t_SL

# Clock sinks of the top, before the tree, by row and by group: west of the
# west tile pins, between the two columns' pins, and east of the east ones
set clock_net [[$block findBTerm clk] getNet]
set mux [$block findInst test_clock_mux.mux]
set west_pin [expr {[lindex $origins 0 0] + $tile_width / 2}]
set east_pin [expr {[lindex $origins 1 0] + $tile_width / 2}]
set tile_pins {}
set groups {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "mlse_tile"} {
    regexp {pair_tile\\?\[(\d)\\?\]} [$inst getName] -> pair
    dict set tile_pins $pair $iterm
  } elseif {$inst ne $mux} {
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set row [expr {max(0, min(3, int(floor($y / [dict get $plan pitch_y]))))}]
    set group [expr {$x < $west_pin ? "west" : ($x < $east_pin ? "centre" : "east")}]
    dict lappend groups "$row $group" [list $iterm $x $y]
  }
  $iterm disconnect
}
if {[dict size $tile_pins] != 8} {
  error "clock: [dict size $tile_pins] tile clock pins on clk, 8 expected"
}

# Trunk from the port at the southwest corner, east along the south margin
# under the row node, then north up the central channel to the root. Its
# buffers stand at most 140 um apart.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {double([$port_box xMin]) / $dbu}]
set trunk_y 3.24
set trunk_x [expr {$centre_x - 2.0}]
set east_run [expr {$trunk_x - $port_x}]
set north_run [expr {$root_y - $trunk_y}]
set stages [expr {int(ceil(($east_run + $north_run) / 140.0))}]
set step [expr {($east_run + $north_run) / $stages}]
set driven $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set distance [expr {2.0 + $stage * $step}]
  if {$distance < $east_run} {
    set x [expr {$port_x + $distance}]
    set y $trunk_y
  } else {
    set x $trunk_x
    set y [expr {$trunk_y + $distance - $east_run}]
  }
  set inst [tree_buffer clock_trunk_$stage $buffer $x $y]
  [$inst findITerm A] connect $driven
  set driven [tree_net clock_trunk_$stage]
  [$inst findITerm Y] connect $driven
  lappend tree_nets $driven
}

# The test clock mux takes clk from the first trunk stage, beside the port,
# through a buffer of its own, so that its wire does not load the trunk.
set mux_feed [tree_buffer clock_mux_feed BUFx4f_ASAP7_75t_SL [expr {$port_x + 3.0}] [expr {$trunk_y + 1.08}]]
[$mux_feed findITerm A] connect [$block findNet clock_trunk_0]
set mux_net [tree_net clock_mux_feed]
[$mux_feed findITerm Y] connect $mux_net
[$mux findITerm B1] connect $mux_net

# H-tree: one row pitch from the root, then half a row pitch, then half a
# column pitch along the row's channel to a buffer under each tile pin
set root [tree_buffer clock_root $buffer [expr {$centre_x + 1.0}] $root_y]
[$root findITerm A] connect $driven
set root_net [tree_net clock_root]
[$root findITerm Y] connect $root_net
lappend tree_nets $root_net
# Each arm from the root to a branch has a repeater at its middle, so that
# the two arms' wires are short and equal. As one 147 um wire, the upper arm
# read 12 ps slower than the lower one after extraction (run 5), from the
# wires beside it.
foreach {half node_y rows} [list lower $lower_node {0 1} upper $upper_node {2 3}] {
  set middle [tree_buffer clock_middle_$half $buffer [expr {$centre_x - 2.5}] [expr {($root_y + $node_y) / 2}]]
  [$middle findITerm A] connect $root_net
  set middle_net [tree_net clock_middle_$half]
  [$middle findITerm Y] connect $middle_net
  lappend tree_nets $middle_net
  set branch [tree_buffer clock_branch_$half $buffer [expr {$centre_x + 1.0}] $node_y]
  [$branch findITerm A] connect $middle_net
  set branch_net [tree_net clock_branch_$half]
  [$branch findITerm Y] connect $branch_net
  lappend tree_nets $branch_net
  foreach row $rows {
    set row_nets {}
    foreach {side pair} [list west [expr {2 * $row}] east [expr {2 * $row + 1}]] {
      set leaf [tree_buffer clock_row_${row}_$side $buffer [expr {$centre_x + 1.0}] [lindex $row_nodes $row]]
      [$leaf findITerm A] connect $branch_net
      set row_net [tree_net clock_row_${row}_$side]
      [$leaf findITerm Y] connect $row_net
      lappend tree_nets $row_net
      dict set row_nets $side $row_net

      # A last buffer in the channel under the pin drives it with a short
      # wire of default width, because the double rule does not fit the
      # pin's access at the tile edge.
      set pin_x [expr {[lindex $origins $pair 0] + $tile_width / 2}]
      set pin_y [expr {[lindex $origins $pair 1]}]
      set last [tree_buffer clock_pin_$pair $buffer [expr {$pin_x - 0.6}] [expr {$pin_y - 2.16}]]
      [$last findITerm A] connect $row_net
      set pin_net [tree_net clock_pin_$pair]
      [$last findITerm Y] connect $pin_net
      [dict get $tile_pins $pair] connect $pin_net
    }

    # The row's own flops hang on three taps, each near its group and fed
    # from the row node by buffers at most 80 um apart along the channel.
    foreach group {west centre east} {
      if {![dict exists $groups "$row $group"]} {
        continue
      }
      set members [dict get $groups "$row $group"]
      set tap_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      set tap_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
      if {$group eq "west"} {
        set tap_x [expr {min($tap_x, $west - 4.0)}]
      } elseif {$group eq "east"} {
        set tap_x [expr {max($tap_x, $east_edge + 4.0)}]
      } else {
        set tap_x [expr {$centre_x - 1.5}]
      }
      set node_y [lindex $row_nodes $row]
      set across [expr {$tap_x - $centre_x}]
      set along [expr {$tap_y - $node_y}]
      set feeders [expr {max(1, int(ceil((abs($across) + abs($along)) / 80.0)))}]
      set driven [dict get $row_nets [expr {$group eq "east" ? "east" : "west"}]]
      for {set stage 0} {$stage < $feeders} {incr stage} {
        set distance [expr {$stage * (abs($across) + abs($along)) / $feeders}]
        if {$distance < abs($across)} {
          set x [expr {$centre_x + ($across < 0 ? -$distance : $distance)}]
          set y $node_y
        } else {
          set x $tap_x
          set y [expr {$node_y + ($along < 0 ? -1 : 1) * ($distance - abs($across))}]
        }
        set feeder [tree_buffer clock_feed_${row}_${group}_$stage $buffer [expr {$x - 1.5}] $y]
        [$feeder findITerm A] connect $driven
        set driven [tree_net clock_feed_${row}_${group}_$stage]
        [$feeder findITerm Y] connect $driven
      }
      set tap [tree_buffer clock_tap_${row}_$group $buffer $tap_x $tap_y]
      [$tap findITerm A] connect $driven
      set tap_net [tree_net clock_tap_${row}_$group]
      [$tap findITerm Y] connect $tap_net
      foreach member $members {
        [lindex $member 0] connect $tap_net
      }
      lappend tap_nets [$tap_net getName]
      puts [format "clock: row %d %s tap at (%.2f, %.2f) um, %d feeders, %d sinks" $row $group $tap_x $tap_y \
        $feeders [llength $members]]
    }
  }
}
puts [format "clock: %d trunk stages, root at (%.2f, %.2f) um, branches at %.2f and %.2f um" $stages \
  $centre_x $root_y $lower_node $upper_node]

# ring_clk, through the test clock mux: a root buffer beside the mux, two
# taps there, one for the bank's clock gates and one for the other ring
# registers, and a chain of row buffers up the west strip, each feeding a
# buffer under the ring_clk pins of its row's two tiles
set ring_net [[$mux findITerm Y] getNet]
set ring_pins {}
set ring_sinks {}
foreach iterm [$ring_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $mux} {
    continue
  }
  if {[[$inst getMaster] getName] eq "mlse_tile"} {
    regexp {pair_tile\\?\[(\d)\\?\]} [$inst getName] -> pair
    dict set ring_pins $pair $iterm
  } else {
    lappend ring_sinks $iterm
  }
  $iterm disconnect
}
if {[dict size $ring_pins] != 8} {
  error "clock: [dict size $ring_pins] tile ring_clk pins behind the test clock mux, 8 expected"
}
lassign [$mux getLocation] mux_x mux_y
set mux_x [expr {double($mux_x) / $dbu}]
set mux_y [expr {double($mux_y) / $dbu}]
set ring_root [tree_buffer clock_ring_root $buffer [expr {$mux_x + 1.0}] $mux_y]
[$ring_root findITerm A] connect $ring_net
set ring_root_net [tree_net clock_ring_root]
[$ring_root findITerm Y] connect $ring_root_net
set ring_taps {}
foreach {kind offset} {gates 0.27 flops 0.54} {
  set ring_tap [tree_buffer clock_ring_$kind $buffer [expr {$mux_x + 1.0}] [expr {$mux_y + $offset}]]
  [$ring_tap findITerm A] connect $ring_root_net
  set ring_tap_net [tree_net clock_ring_$kind]
  [$ring_tap findITerm Y] connect $ring_tap_net
  lappend ring_taps [$ring_tap_net getName]
}
# The ring reset copies sit under their tiles, so each hangs on the buffer
# under its tile's ring_clk pin. On the taps at the corner they were the
# far sinks for which the tree builder cloned the tap, and the clones got
# no tree (846 ps on one unbuffered net).
set reset_copies {}
foreach iterm $ring_sinks {
  if {[regexp {^ring_reset\.reset_n_copies\\?\[(\d)\\?\]} [[$iterm getInst] getName] -> pair] && $pair < 8} {
    dict set reset_copies $pair $iterm
    continue
  }
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "flops"}]
  $iterm connect [$block findNet clock_ring_$kind]
}
if {[dict size $reset_copies] != 8} {
  error "clock: [dict size $reset_copies] ring reset copies of the tiles found, 8 expected"
}
set driven $ring_root_net
for {set row 0} {$row < 4} {incr row} {
  set node [tree_buffer clock_ring_row_$row $buffer 8.0 [lindex $row_nodes $row]]
  [$node findITerm A] connect $driven
  set driven [tree_net clock_ring_row_$row]
  [$node findITerm Y] connect $driven
  foreach pair [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
    set iterm [dict get $ring_pins $pair]
    set box [$iterm getBBox]
    set last [tree_buffer clock_ring_pin_$pair $buffer [expr {double([$box xMin]) / $dbu - 0.6}] \
      [expr {double([$box yMin]) / $dbu - 2.16}]]
    [$last findITerm A] connect $driven
    set pin_net [tree_net clock_ring_pin_$pair]
    [$last findITerm Y] connect $pin_net
    $iterm connect $pin_net
    [dict get $reset_copies $pair] connect $pin_net
  }
}
puts [format "clock: ring root at (%.2f, %.2f) um, %d sinks of the top on its taps" $mux_x $mux_y \
  [llength $ring_sinks]]

# Double spacing on the trunk and the H-tree, at the default width. The kit
# allows no wire twice the minimum width (M5.W.3 in the deck, and the LEF's
# width tables), and the router left 93 RECTONLY markers on such M5 wires.
create_ndr -name clock_double -spacing {M5 *2 M6 *2 M7 *2}
foreach net $tree_nets {
  assign_ndr -ndr clock_double -net [$net getName]
}

# The builder adds trees below the taps and the clock gates only. A gated
# net gets a tree only if it is named.
set built [concat $tap_nets $ring_taps]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend built [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -clk_nets [join $built " "] -buf_list {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -apply_ndr none]
set_wire_rc -clock -layer M6
