# boxes of the routed top for flow/lib/picture.py: the tiles' outlines and
# origins, the top's own cells by module, the clock tree's cells, and the
# trunk and H-tree as lines from each driver to its sinks
read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {$master eq "mlse_tile"} {
    puts $out "origin [$box xMin] [$box yMin]"
    set group outline
  } elseif {[regexp {^(clock_|clkbuf|clkload)} $name]} {
    set group clock
  } elseif {[regexp {^(samples|bank|loader|packer)\.} $name -> module]} {
    set group $module
  } else {
    set group logic
  }
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# one L from the driver to each sink, 1 um wide
set half 500
foreach net [$block getNets] {
  if {![regexp {^clock_(trunk|root|middle|branch|row|pin)} [$net getName]]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend sinks [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set driver [list [$box xMin] [$box yMin]]
  }
  if {$driver eq ""} {
    continue
  }
  lassign $driver from_x from_y
  foreach sink $sinks {
    lassign $sink to_x to_y
    puts $out [format "trunk %d %d %d %d" [expr {min($from_x, $to_x) - $half}] [expr {$from_y - $half}] \
      [expr {max($from_x, $to_x) + $half}] [expr {$from_y + $half}]]
    puts $out [format "trunk %d %d %d %d" [expr {$to_x - $half}] [expr {min($from_y, $to_y) - $half}] \
      [expr {$to_x + $half}] [expr {max($from_y, $to_y) + $half}]]
  }
}
close $out
