source tests/targets/load_design.tcl

set mode $::env(TARGET_MODE)
set path_count 5
set ::clock_tree_built 1
set sdc_start [clock seconds]
read_sdc constraints/mlse_top.$mode.sdc

# The tile's own crossing exceptions of the same mode, under every copy,
# each pin pattern found in each
set tile_sdc constraints/mlse_tile.$mode.sdc
set marker [dict get {func "\n# ring to core crossings" shift "\n# crossings"} $mode]
set stream [open $tile_sdc]
set text [read $stream]
close $stream
set section [string first $marker $text]
if {$section < 0} {
  puts "FAIL constraints: no crossings section in $tile_sdc"
  exit 2
}
set tile_exceptions [string range $text $section end]

# In shift the top drives the tiles' ring_clk pins from clk and has no
# ring_clk of its own, so the tile's ring_clk exceptions start at clk.
if {$mode eq "shift" && ![llength [get_clocks -quiet ring_clk]]} {
  set tile_exceptions [string map {{get_clocks ring_clk} {get_clocks clk}} $tile_exceptions]
}
set patterns [concat {*}[lmap {match list} [regexp -all -inline {get_pins \{([^\}]*)\}} $tile_exceptions] {
  set list
}]]
if {![llength $patterns]} {
  puts "FAIL constraints: no pins in the crossings section of $tile_sdc"
  exit 2
}
foreach tile $tiles {
  current_instance $tile
  foreach pattern $patterns {
    if {![llength [get_pins -quiet $pattern]]} {
      puts "FAIL constraints: the tile's $pattern matches nothing under $tile"
      exit 2
    }
  }
  eval $tile_exceptions
}
current_instance
puts "constraints: constraints/mlse_top.$mode.sdc, the crossings of $tile_sdc under 8 copies, read in [expr {[clock seconds] - $sdc_start}] s"

# worst slack, and the worst paths through the copies' pins
set edge_pins [get_pins -of_objects [get_cells $tiles]]
set failures 0
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    puts "FAIL $check: no path timed"
    exit 1
  }
  set passed [expr {$worst >= 0.0}]
  if {!$passed} {
    incr failures
  }
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts [format "%-4s %-5s worst %+8.1f ps, total %+11.1f ps, %s -> %s" [expr {$passed ? "PASS" : "FAIL"}] $check \
    $worst $total [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

  set paths [find_timing_paths -through $edge_pins -path_delay $delay -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  puts "     worst $check paths across a tile's edge:"
  foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
    puts [format "     %+8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts "flat_timing: $mode mode, $corner corner, [expr {$failures ? "FAIL" : "PASS"}], [expr {[clock seconds] - $start}] s in all"
exit [expr {$failures ? 1 : 0}]
