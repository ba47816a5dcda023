# A net of the hand-built clock tree carries its driver's name, which a
# Verilog netlist cannot declare twice, so each such net is renamed.
read_db $::env(NAMES_DATABASE)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
    error "names: net $name cannot become ${name}_net"
  }
  incr renamed
}
puts "names: $renamed nets renamed apart from their drivers"

# Supply pins of the cells that the flow added after the grid (delay and leaf
# buffers of the clock tree) are on no net, although the cells sit on the
# rails, since global_connect in those steps did not reach them.
set supplies {POWER VDD GROUND VSS}
set joined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {[dict exists $supplies $kind] && [$iterm getNet] eq "NULL"} {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect [$block findNet [dict get $supplies $kind]]
      $inst setDoNotTouch $held
      incr joined
    }
  }
}
puts "names: $joined supply pins joined to their nets"
write_db $::env(NAMES_DATABASE)
