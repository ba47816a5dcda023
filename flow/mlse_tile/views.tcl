set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $libraries/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
read_db build/mlse_tile/eco/results/6_final.odb
read_spef build/mlse_tile/eco/results/6_final.spef

# write_timing_model counts the clock port's driving cell into every arc, so
# the view is written without drivers; scan_en is left free, so that the
# scan ports keep their arcs for the top's shift mode
set ::timing_view 1
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc constraints/mlse_tile.func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name mlse_tile_$corner $::env(VIEW_DIR)/mlse_tile.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mlse_tile.lef
}
