# the core is sized from the synthesized cell area times 1.10, the growth
# from scan, the clock tree and repair measured on the first routed tile
# (runs/mlse_tile_first_route.rst: 10%), at 54% routed utilization;
# the die is square and a whole multiple of 8.64 um, so that every tile copy
# sits on the same tracks, rows and straps
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set core_side [expr {sqrt($cell_area * 1.10 / 0.54)}]
set margin 1.08
set die_side [expr {ceil(($core_side + 2 * $margin) / 8.64) * 8.64}]
set core_end [expr {$die_side - $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_end $core_end]
puts [format "tile outline: cell area %.1f um2, core side %.2f um needed, die %.2f x %.2f um" \
  $cell_area $core_side $die_side $die_side]
