# Provisional views of mlse_tile, for a top that starts before the tile is
# routed: the floorplanned tile's outline, pins and power pins, a LEF with M1 to M6
# blocked, and Liberty whose arcs are the tile's port budgets.
set views $::env(TILE_VIEWS)
read_db $::env(TILE_DATABASE)

# the tile routes on M1 to M6 everywhere inside its margin
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {round(1.08 * $dbu)}]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $margin $margin \
    [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
}
write_abstract_lef -bloat_occupied_layers $views/mlse_tile.lef
puts [format "mlse_tile: %.2f x %.2f um from %s" [expr {double([$die dx]) / $dbu}] \
  [expr {double([$die dy]) / $dbu}] $::env(TILE_DATABASE)]

# Liberty from the budgets in ps. The tile's core ports are registered at
# the pin and given 1176 - 760 = 416 ps of the period each way, counted from
# its flops' clock, which arrives the tile's own insertion after the pin.
# The insertion is the placed tile's clock tree at each corner (230 to
# 311 ps at the slow corner, taken at the middle). Ring and scan pins get one
# flop and a short wire each. Hold arcs allow 30 ps of wire from the pin to
# the flop, and the fast view has minimum output arcs.
set core_inside 416
set ring_inside 500
set minimum_output 40
set pin_wire 30
set insertion {slow {clk 270 ring_clk 105} typical {clk 220 ring_clk 85} fast {clk 195 ring_clk 75}}
set pin_capacitance 1.0
set clock_capacitance 2.0

proc related_clock {name} {
  if {[regexp {^(ring_in|ring_out|ring_rst_n)} $name] || $name in {scan_in[4] scan_out[4]}} {
    return ring_clk
  }
  if {$name eq "scan_en"} {
    return ""
  }
  return clk
}

proc write_arcs {out name direction corner} {
  global core_inside ring_inside minimum_output pin_wire insertion
  set clock [related_clock $name]
  if {$clock eq ""} {
    return
  }
  set inside [expr {$clock eq "ring_clk" ? $ring_inside : $core_inside}]
  set latency [dict get $insertion $corner $clock]
  if {$direction eq "input"} {
    foreach {type value} [list setup_rising [expr {$inside - $latency}] hold_rising [expr {$latency - $pin_wire}]] {
      puts $out "        timing () {"
      puts $out "          related_pin : \"$clock\";"
      puts $out "          timing_type : $type;"
      puts $out "          rise_constraint (scalar) { values (\"$value\"); }"
      puts $out "          fall_constraint (scalar) { values (\"$value\"); }"
      puts $out "        }"
    }
    return
  }

  # an x4 buffer's slope at the pin, about 2 ps/fF
  set delay [expr {$latency + ($corner eq "fast" ? $minimum_output : $inside)}]
  set loaded [expr {$delay + 98}]
  puts $out "        timing () {"
  puts $out "          related_pin : \"$clock\";"
  puts $out "          timing_type : rising_edge;"
  foreach table {cell_rise cell_fall} {
    puts $out "          $table (load_table) { values (\"$delay, $loaded\"); }"
  }
  foreach table {rise_transition fall_transition} {
    puts $out "          $table (load_table) { values (\"12, 200\"); }"
  }
  puts $out "        }"
}

proc write_liberty {file corner} {
  global block pin_capacitance clock_capacitance
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      set base $name
      set index ""
    }
    dict lappend ports $base [list $index [string tolower [$bterm getIoType]]]
  }

  set out [open $file w]
  puts $out "library (mlse_tile_$corner) {"
  foreach line {
    {delay_model : table_lookup;}
    {time_unit : "1ps";}
    {voltage_unit : "1V";}
    {current_unit : "1mA";}
    {pulling_resistance_unit : "1kohm";}
    {leakage_power_unit : "1nW";}
    {capacitive_load_unit (1, ff);}
    {input_threshold_pct_rise : 50;}
    {input_threshold_pct_fall : 50;}
    {output_threshold_pct_rise : 50;}
    {output_threshold_pct_fall : 50;}
    {slew_lower_threshold_pct_rise : 10;}
    {slew_lower_threshold_pct_fall : 10;}
    {slew_upper_threshold_pct_rise : 90;}
    {slew_upper_threshold_pct_fall : 90;}
    {nom_process : 1;}
  } {
    puts $out "  $line"
  }
  puts $out "  nom_voltage : [dict get {slow 0.63 typical 0.7 fast 0.77} $corner];"
  puts $out "  nom_temperature : [dict get {slow 100 typical 25 fast 0} $corner];"
  puts $out "  lu_table_template (load_table) {"
  puts $out "    variable_1 : total_output_net_capacitance;"
  puts $out "    index_1 (\"1, 50\");"
  puts $out "  }"
  set widths [lsort -integer -unique [lmap {base bits} $ports {llength $bits}]]
  foreach width $widths {
    if {$width > 1} {
      puts $out "  type (bus_$width) {"
      puts $out "    base_type : array;"
      puts $out "    data_type : bit;"
      puts $out "    bit_width : $width;"
      puts $out "    bit_from : [expr {$width - 1}];"
      puts $out "    bit_to : 0;"
      puts $out "    downto : true;"
      puts $out "  }"
    }
  }

  puts $out "  cell (mlse_tile) {"
  puts $out "    area : [expr {[[$block getDieArea] area] / 1e6}];"
  puts $out "    pg_pin (VDD) { pg_type : primary_power; voltage_name : VDD; }"
  puts $out "    pg_pin (VSS) { pg_type : primary_ground; voltage_name : VSS; }"
  foreach base [lsort [dict keys $ports]] {
    set bits [dict get $ports $base]
    set direction [lindex $bits 0 1]
    if {[lindex $bits 0 0] eq ""} {
      puts $out "    pin ($base) {"
      puts $out "      direction : $direction;"
      if {$base in {clk ring_clk}} {
        puts $out "      clock : true;"
        puts $out "      capacitance : $clock_capacitance;"
      } elseif {$direction eq "input"} {
        puts $out "      capacitance : $pin_capacitance;"
        write_arcs $out $base $direction $corner
      } else {
        puts $out "      max_capacitance : 50;"
        write_arcs $out $base $direction $corner
      }
      puts $out "    }"
      continue
    }
    puts $out "    bus ($base) {"
    puts $out "      bus_type : bus_[llength $bits];"
    puts $out "      direction : $direction;"
    foreach bit [lsort -integer -index 0 $bits] {
      set name "$base\[[lindex $bit 0]\]"
      puts $out "      pin ($name) {"
      if {$direction eq "input"} {
        puts $out "        capacitance : $pin_capacitance;"
      } else {
        puts $out "        max_capacitance : 50;"
      }
      write_arcs $out $name $direction $corner
      puts $out "      }"
    }
    puts $out "    }"
  }
  puts $out "  }"
  puts $out "}"
  close $out
}

write_liberty $views/mlse_tile.slow.lib slow
write_liberty $views/mlse_tile.typical.lib typical
write_liberty $views/mlse_tile.fast.lib fast
