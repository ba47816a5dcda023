# Prints the feed points of signoff's power.sources: for every bump of the
# 48 um array (VDD where the row and column indices add to an even number),
# points along each M9 strap of its net that lies wholly under its 16 um pad.
read_db $::env(SOURCES_DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set pad 16.0

set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
          [expr {double([$wire getDX]) / $dbu}]]
      }
    }
  }
}

# Each point is a strap-wide square in sign-off, so a single point at the pad
# centre crowds the current into one strap width. The pad contacts the strap
# over its whole length: points 3.2 um apart, each square inside the pad.
set spacing 3.2
set points {VDD {} VSS {}}
for {set column 0} {24 + 48 * $column < $width} {incr column} {
  for {set row 0} {24 + 48 * $row < $height} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {24 + 48 * $column}]
    set y [expr {24 + 48 * $row}]
    set found 0
    foreach strap [lsort -unique [dict get $straps $net]] {
      lassign $strap centre strap_width
      if {abs($centre - $x) + $strap_width / 2 > $pad / 2} {
        continue
      }
      set reach [expr {int(($pad / 2 - $strap_width / 2) / $spacing)}]
      set line {}
      for {set step -$reach} {$step <= $reach} {incr step} {
        lappend line [format {["M9", %.3f, %.1f]} $centre [expr {$y + $step * $spacing}]]
      }
      dict lappend points $net [join $line ", "]
      incr found
    }
    if {$found < 2} {
      error "bump_sources: the $net bump at ($x, $y) um covers $found straps of its net"
    }
  }
}

# one puts a strap: openroad garbled a single puts of several kB at its
# 4 kB buffer boundaries
foreach net {VDD VSS} {
  puts "sources.$net = \["
  foreach line [dict get $points $net] {
    puts "  $line,"
  }
  puts "\]"
}
