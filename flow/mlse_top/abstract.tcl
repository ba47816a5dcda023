read_db $::env(ABSTRACT_DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set lef $::env(ABSTRACT_LEF)
write_abstract_lef -bloat_occupied_layers $lef.raw

# M9 straps of each supply
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

# supply pins: each strap of a bump's net where it lies wholly under the
# 16 um pad of the 48 um array, VDD where the column and row add to an even number
set pad 16.0
set pins {VDD {} VSS {}}
for {set column 0} {24 + 48 * $column < $width} {incr column} {
  for {set row 0} {24 + 48 * $row < $height} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {24 + 48 * $column}]
    set y [expr {24 + 48 * $row}]
    set found 0
    foreach strap [lsort -unique [dict get $straps $net]] {
      lassign [lmap value $strap {expr {double($value) / $dbu}}] left bottom right top
      if {$left < $x - $pad / 2 || $right > $x + $pad / 2 || $bottom > $y - $pad / 2 || $top < $y + $pad / 2} {
        continue
      }
      dict lappend pins $net [format "        RECT  %.3f %.3f %.3f %.3f ;" $left [expr {$y - $pad / 2}] $right [expr {$y + $pad / 2}]]
      incr found
    }
    if {$found < 2} {
      error "abstract: the $net bump at ($x, $y) um covers $found straps of its net"
    }
  }
}

# The abstract gives every shape of the grid down to M1 as supply pins, and
# its obstructions end at the last shape, short of the die's north edge. The
# pins become the M9 straps under the bumps, and the obstructions cover the die.
set stream [open $lef.raw]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set supply ""
set in_port 0
set in_obstruction 0
foreach line $lines {
  if {[regexp {^  PIN (VDD|VSS)$} $line -> supply]} {
    lappend kept $line
    continue
  }
  if {$supply ne "" && $line eq "    PORT"} {
    set in_port 1
    lappend kept $line "      LAYER M9 ;" {*}[dict get $pins $supply]
    continue
  }
  if {$in_port} {
    if {$line eq "    END"} {
      set in_port 0
      lappend kept $line
    }
    continue
  }
  if {$supply ne "" && $line eq "  END $supply"} {
    set supply ""
  }
  if {$line eq "  OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $line eq "  END"} {
    set in_obstruction 0
  } elseif {$in_obstruction && [string match "*RECT *" $line]} {
    set line [format "     RECT  0 0 %.3f %.3f ;" $width $height]
  }
  lappend kept $line
}

# vias that only the old supply pins placed
set text [join $kept "\n"]
set body [string range $text [string first "\nMACRO " $text] end]
set vias [regexp -all -inline -line {^VIA (\S+)} $text]
set removed 0
foreach {match name} $vias {
  if {![regexp "\\sVIA \[^;\]*\\s[string map {. \\.} $name] ;" $body]} {
    regsub "\nVIA $name\n.*?\nEND $name\n" $text "\n" text
    incr removed
  }
}

set stream [open $lef w]
puts -nonewline $stream $text
close $stream
file delete $lef.raw
puts [format "abstract: %.3f x %.3f um, %d VDD and %d VSS pin shapes on M9, %d unused vias left out" \
  $width $height [llength [dict get $pins VDD]] [llength [dict get $pins VSS]] $removed]
