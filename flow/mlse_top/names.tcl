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
write_db $::env(NAMES_DATABASE)
