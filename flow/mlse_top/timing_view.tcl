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
read_liberty $::env(TILE_VIEWS)/mlse_tile.$corner.lib
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)

# write_timing_model counts an input's driving cell into every arc, and the
# top's SDC sets its drivers unconditionally, so set_driving_cell is skipped
# while the SDC is read. scan_en is left free, so that the scan ports keep
# their arcs for shift mode.
set ::timing_view 1
set ::scan_en_free 1
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc constraints/mlse_top.func.sdc
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# no driver may be left in the constraints the view is written from
set written $::env(VIEW_FILE).sdc
write_sdc -no_timestamp $written
set stream [open $written]
set constraints [read $stream]
close $stream
file delete $written
if {[string first set_driving_cell $constraints] >= 0} {
  error "timing_view: a driving cell is still set"
}

# Note that write_timing_model leaves out the SDC's derates (a view written
# without them is the same file), so the view's arcs are nominal.
write_timing_model -library_name mlse_top_$corner $::env(VIEW_FILE)
