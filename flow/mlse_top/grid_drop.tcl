# Static drop of the top grid on the floorplan, fed at the feed points of
# signoff/mlse_top.toml, with each tile at its signed-off power, an estimate
# for the grid's design before there is a routed top to sign off.
set database $::env(GRID_DATABASE)
set report $::env(GRID_REPORT)
set sources_file [expr {[info exists ::env(GRID_SOURCES)] ? $::env(GRID_SOURCES) :
  [file join [file dirname [info script]] .. .. signoff mlse_top.toml]}]
set supply 0.7

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance, and signoff takes M7's
# 0.4 ohm a square for them. It is set on the layers directly, because
# set_layer_rc -resistance 0.01 left 4e-10 ohm a square in a session
# without Liberty files.
set sheet [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $sheet
}

# Loads at the workload power of the top's sign-off run 5: 37.47 mW a tile,
# and 4.86 mW of the top's own cells, spread over its tap and end cells
# because the floorplan has them unplaced.
set tile_watts 0.0375
set top_watts 0.0049
set tiles 0
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mlse_tile"} {
    incr tiles
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_watts
  } elseif {[$inst isPlaced]} {
    lappend taps $inst
  } else {
    odb::dbInst_destroy $inst
  }
}
foreach tap $taps {
  set_pdnsim_inst_power -inst [$tap getName] -power [expr {$top_watts / [llength $taps]}]
}

# feed points, each a strap-wide square on the M9 strap of its net under it
set stream [open $sources_file]
set text [read $stream]
close $stream
file mkdir [file dirname $report]
set out [open $report w]
puts $out [format "tiles %d at %.1f mW, top cells %.1f mW over %d tap and end cells, %.2f V, sources from %s" \
  $tiles [expr {$tile_watts * 1e3}] [expr {$top_watts * 1e3}] \
  [llength $taps] $supply $sources_file]
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> list]} {
    error "grid_drop: no sources.$net in $sources_file"
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set boxes {}
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set box {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
        set half [expr {($x1 - $x0) / 2}]
        set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        break
      }
    }
    if {$box eq ""} {
      error "grid_drop: the $net source at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um is on no M9 strap of $net: run make top-bump-sources"
    }
    lappend boxes $box
  }
  if {[llength $boxes] == 0} {
    error "grid_drop: sources.$net in $sources_file lists no M9 point"
  }

  # The solver feeds a net at its pins, so the sources become its only pin.
  set net_object [$block findNet $net]
  foreach term [$net_object getBTerms] {
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set term [lindex [$net_object getBTerms] 0]
  if {$term eq ""} {
    set term [odb::dbBTerm_create $net_object ${net}_bumps]
  }
  set pin [odb::dbBPin_create $term]
  foreach box $boxes {
    odb::dbBox_create $pin [$tech findLayer M9] {*}$box
  }
  $pin setPlacementStatus FIRM

  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set voltages [file rootname $report].$net.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -voltage_file $voltages

  set worst 0.0
  set at_tiles {}
  set csv [open $voltages]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $voltage)}]
    set worst [expr {max($worst, $drop)}]
    set name [string map {\\ {}} [lindex $fields 0]]
    if {[regexp {^pair_tile\[(\d)\]\.tile$} $name -> pair]} {
      dict set at_tiles $pair $drop
    }
  }
  close $csv
  if {[dict size $at_tiles] != $tiles} {
    error "grid_drop: $voltages has [dict size $at_tiles] rows for $tiles tiles"
  }
  puts $out [format "%s: %d sources, worst drop %.2f mV, %.2f%% of %.2f V" $net [llength $boxes] \
    [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply]
  foreach pair [lsort -integer [dict keys $at_tiles]] {
    puts $out [format "  tile %d: %.2f mV" $pair [expr {[dict get $at_tiles $pair] * 1e3}]]
  }
}
close $out
puts [exec cat $report]
