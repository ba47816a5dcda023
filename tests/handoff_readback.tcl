proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc view {name} {
  set path $::env(HANDOFF_DIR)/$name
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL missing: $path"
    exit 2
  }
  return $path
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# the paths of a timing report that start at an input port
proc input_paths {path} {
  set found {}
  foreach chunk [lrange [split [string map {"Startpoint: " \x01} [read_text $path]] \x01] 1 end] {
    if {[regexp {^(\S+) \(input port clocked by (\S+)\)\s+Endpoint: (\S+)} $chunk -> port clock endpoint]} {
      lappend found [list $port $clock $endpoint $chunk]
    }
  }
  return $found
}

# Kit libraries at SS. The condition on the clock gates' falling arc disables
# their unconditional arc once SE is held, so no rising edge would pass. It is
# dropped in a copy, as sign-off does.
proc read_kit_libraries {} {
  set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      set file $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
      if {![file readable $file]} {
        fail "constraints: no Liberty file $file"
      }
      if {$group ne "SEQ"} {
        read_liberty $file
        continue
      }
      set text [read_text $file]
      set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
      if {[regsub -all $pattern $text {\1} text] == 0} {
        fail "constraints: no clock gate arc to mend in $file"
      }
      set stream [file tempfile mended]
      puts -nonewline $stream $text
      close $stream
      read_liberty $mended
      file delete $mended
    }
  }
}

# analysis settings of a sign-off session
proc analyse_as_signed_off {} {
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# clocks, the timing at every signal port and the worst slack, a line each
proc constraint_figures {} {
  # The worst slack goes first, because OpenSTA crashes on a pin's arrival
  # asked for before the timing is updated.
  set worst [list [list worst setup slack [worst_slack -max]] [list worst hold slack [worst_slack -min]]]
  set lines {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set object [get_clocks $clock]
    lappend lines [list clock $clock period [get_property $object period] \
      waveform [lmap time [$object waveform] {sta::time_sta_ui $time}] \
      sources [lsort [lmap pin [get_property $object sources] {get_full_name $pin}]] \
      propagated [get_property $object is_propagated]]
  }
  set signals {}
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input output bidirect}} {
      dict set signals [get_full_name $port] $port
    }
  }
  foreach name [lsort [dict keys $signals]] {
    set pin [sta::get_port_pin [dict get $signals $name]]
    set line [list port $name]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slack_max slack_min} {
      lappend line $property [get_property $pin $property]
    }
    lappend lines $line
  }
  return [concat $lines $worst]
}

set part $::env(READBACK_PART)
set signoff_run $::env(READBACK_SIGNOFF)
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {slow SS typical TT fast FF}
suppress_msg 1212

# ports of the netlist, one bit each
set netlist [view mlse_top.v]
set text [read_text $netlist]
set header [string range $text [string first "module mlse_top " $text] [string first "\n wire " $text]]
set ports {}
foreach {match direction high low name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $header] {
  if {$high eq ""} {
    dict set ports $name $direction
  } else {
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
if {![dict size $ports]} {
  fail "netlist: no ports of mlse_top in $netlist"
}
puts "netlist: [dict size $ports] port bits in $netlist"

if {![file readable $signoff_run/report.json]} {
  puts "FAIL missing: $signoff_run/report.json"
  exit 2
}
set report [read_text $signoff_run/report.json]
if {![regexp {"die_width_um": ([\d.]+),\s*"die_height_um": ([\d.]+)} $report -> die_width die_height]} {
  fail "sign-off: no die size in $signoff_run/report.json"
}

switch $part {
  abstract {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    if {[catch {read_lef [view mlse_top.lef]} message]} {
      fail "abstract: $message"
    }
    set master [[ord::get_db] findMaster mlse_top]
    if {$master eq "NULL"} {
      fail "abstract: no macro mlse_top"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    puts [format "abstract: outline %.3f x %.3f um, sign-off's die %.3f x %.3f um" $width $height $die_width $die_height]
    if {$width != $die_width || $height != $die_height} {
      fail "abstract: outline differs from sign-off's die"
    }

    # signal pins against the netlist
    set signals {}
    set supplies {POWER {} GROUND {}}
    foreach term [$master getMTerms] {
      set kind [$term getSigType]
      if {$kind in {POWER GROUND}} {
        set layers [lsort -unique [lmap box [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]] {
          [$box getTechLayer] getName
        }]]
        set shapes [llength [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]]]
        dict set supplies $kind [list [$term getName] $shapes $layers]
      } else {
        lappend signals [$term getName]
      }
    }
    set missing [lmap name [dict keys $ports] {expr {$name in $signals ? [continue] : $name}}]
    set extra [lmap name $signals {expr {[dict exists $ports $name] ? [continue] : $name}}]
    puts "abstract: [llength $signals] signal pins, [llength $missing] netlist ports without a pin, [llength $extra] pins not in the netlist"
    if {[llength $missing] || [llength $extra]} {
      fail "abstract: pins and netlist differ, such as [lrange [concat $missing $extra] 0 4]"
    }

    # supply pins on M9, two straps under each bump at least
    set bumps [expr {int(($die_width - 24) / 48 + 1) * int(($die_height - 24) / 48 + 1)}]
    foreach kind {POWER GROUND} {
      lassign [dict get $supplies $kind] name shapes layers
      puts "abstract: $kind pin $name, $shapes shapes on $layers"
      if {$name eq "" || $layers ne "M9" || $shapes < $bumps - 1} {
        fail "abstract: the $kind pin must be M9 straps under the $bumps bumps"
      }
    }
  }

  liberty {
    define_corners {*}[dict keys $corners]
    foreach {corner process} $corners {
      if {[catch {read_liberty -corner $corner [view mlse_top.$corner.lib]} message]} {
        fail "liberty: $message"
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${process}_nldm_220122.lib.gz
      set cell [get_lib_cells -quiet mlse_top_$corner/mlse_top]
      if {![llength $cell]} {
        fail "liberty: no cell mlse_top in library mlse_top_$corner"
      }
      set bits [lmap pin [get_lib_pins -of_objects $cell] {expr {[$pin is_bus] ? [continue] : [get_name $pin]}}]
      set missing [lmap name [dict keys $ports] {expr {$name in $bits ? [continue] : $name}}]
      puts "liberty: $corner, [llength $bits] pins, [llength $missing] netlist ports without a pin"
      if {[llength $bits] != [dict size $ports] || [llength $missing]} {
        fail "liberty: $corner pins and netlist differ"
      }
    }

    # the view in a context of its own, with the ports of the netlist
    set context $::env(READBACK_OUT)/context.v
    set stream [open $context w]
    set names [lsort -unique [lmap bit [dict keys $ports] {regsub {\[\d+\]$} $bit {}}]]
    puts $stream "module context ([join $names {, }]);"
    foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $header] {
      puts $stream " $direction $range$name;"
    }
    puts $stream " mlse_top block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $context
    link_design context
    set arcs [llength [concat {*}[get_timing_edges -of_objects [get_cells block]]]]
    puts "liberty: $arcs timing edges linked in a context"
    if {$arcs == 0} {
      fail "liberty: no timing arcs"
    }

    create_clock -name clk -period 1176 [get_ports clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_clock_uncertainty -setup 35 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    # The view's arcs already hold the clock tree inside; with an ideal clock,
    # OpenSTA would also subtract the view's clock tree paths from every check.
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
    set_load 4 [all_outputs]

    # Port budgets of the functional SDC. Sign-off counts them from a
    # register's clock arrival, which is taken from its own paths: where a
    # report starts at an input port, the input external delay line gives that
    # arrival, late in setup at SS and early in hold at FF.
    set checks {setup {max SS slow} hold {min FF fast}}
    set arrivals {}
    dict for {check where} $checks {
      lassign $where side process corner
      foreach found [input_paths $signoff_run/timing/func/$process/$check.rpt] {
        lassign $found port clock endpoint path
        if {[regexp {\s([-\d.]+)\s+([-\d.]+) [\^v] input external delay} $path -> delay time]} {
          dict set arrivals $clock $side [expr {($time - $delay) * 1000}]
        }
      }
    }
    # A clock and side without such a path keeps no budget, and is named.
    foreach clock {clk ring_clk} {
      dict for {check where} $checks {
        lassign $where side process corner
        if {[dict exists $arrivals $clock $side]} {
          puts [format "sign-off: %s register arrival %.1f ps %s at %s" $clock [dict get $arrivals $clock $side] \
            [dict get {max late min early} $side] $process]
        } else {
          puts "not compared: ports of $clock in [dict get {max setup min hold} $side], no input path in sign-off's $process report"
        }
      }
    }
    proc budget {clock ports input value} {
      foreach side {max min} {
        if {![dict exists $::arrivals $clock $side]} {
          continue
        }
        set arrival [dict get $::arrivals $clock $side]
        set budget [expr {$side eq "max" ? $value : 0}]
        if {$input} {
          set_input_delay -clock $clock -$side [expr {$budget + $arrival}] $ports
        } else {
          set_output_delay -clock $clock -$side [expr {$budget - $arrival}] $ports
        }
      }
    }
    budget clk [get_ports {smp_vld smp_i[*] smp_q[*]}] 1 410
    budget clk [get_ports {llrw_vld llrw[*] llri_vld llri[*]}] 0 650
    budget ring_clk [get_ports {ring_in[*]}] 1 4000
    budget ring_clk [get_ports {ring_out[*]}] 0 4000
    set ring_scan_bits {4 9 14 19 24 29 34 39 42}
    for {set bit 0} {$bit < 43} {incr bit} {
      set clock [expr {$bit in $ring_scan_bits ? "ring_clk" : "clk"}]
      budget $clock [get_ports "scan_in\[$bit\]"] 1 392
      budget $clock [get_ports "scan_out\[$bit\]"] 0 392
    }

    # The first path of each check from a data port, against sign-off's
    # report of it. The resets are left out, because their bound ignores the
    # clock latency, which the view cannot.
    dict for {check where} $checks {
      lassign $where side process corner
      set port ""
      foreach found [input_paths $signoff_run/timing/func/$process/$check.rpt] {
        lassign $found port clock endpoint path
        if {$port ni {rst_n ring_rst_n}} {
          break
        }
        set port ""
      }
      if {$port eq ""} {
        fail "sign-off: no data port path in the $process $check report"
      }
      foreach line [split $path "\n"] {
        if {[string first " $port (in)" $line] >= 0} {
          set arrival [lindex $line end-3]
        }
      }
      regexp {([-\d.]+)\s+slack} $path -> slack
      set model [lindex [find_timing_paths -from [get_ports $port] -to [get_pins block/$port] -path_delay $side -corner $corner] 0]
      set model_slack [get_property $model slack]
      set model_arrival [get_property [get_pins block/$port] [dict get {max arrival_max_rise min arrival_min_rise} $side]]
      set sign [dict get {max 1 min -1} $side]
      puts [format "port %s %s at %s: sign-off arrival %.1f ps, required %.1f ps, slack %+.1f ps (to %s)" \
        $port $check $process [expr {$arrival * 1000}] [expr {($arrival + $sign * $slack) * 1000}] [expr {$slack * 1000}] $endpoint]
      puts [format "port %s %s at %s: view arrival %.1f ps, required %.1f ps, slack %+.1f ps" \
        $port $check $process $model_arrival [expr {$model_arrival + $sign * $model_slack}] $model_slack]
    }

    dict for {check where} $checks {
      lassign $where delay process corner
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      puts [format "worst %s through the view at %s: %+.1f ps, %s -> %s" [dict get {max setup min hold} $delay] $process \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }

  netlist {
    define_corners {*}[dict keys $corners]
    foreach {corner process} $corners {
      foreach vt {LVT SLVT} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*] {
          read_liberty -corner $corner $file
        }
      }
    }

    # every driver with a load annotated, and no net in part
    proc annotation {level corner {inside {}}} {
      with_output_to_variable text "report_parasitic_annotation -name $corner -report_unannotated"
      if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $text -> count list partial]} {
        fail "parasitics: no annotation report for $level"
      }
      set loaded {}
      foreach name $list {
        set skipped 0
        foreach prefix $inside {
          if {[string first $prefix $name] == 0} {
            set skipped 1
            break
          }
        }
        if {$skipped} {
          continue
        }
        set net [expr {[llength [get_pins -quiet $name]] ? [[get_pins $name] net] : [get_nets -quiet $name]}]
        if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
          lappend loaded $name
        }
      }
      puts "parasitics: $level, $corner, $count drivers without parasitics, [llength $loaded] of them with loads, $partial in part"
      if {[llength $loaded] || $partial} {
        fail "parasitics: $level misses [lrange $loaded 0 4]"
      }
    }

    if {[catch {read_verilog [view mlse_tile.v]} message]} {
      fail "netlist: $message"
    }
    link_design mlse_tile
    puts "netlist: mlse_tile, [llength [get_cells *]] instances"
    foreach {corner process} $corners {
      if {[catch {read_spef -name $corner -corner $corner [view mlse_tile.$corner.spef]} message]} {
        fail "parasitics: $message"
      }
      annotation mlse_tile $corner
    }

    # the top with the tile's netlist under each copy; the copies' parasitics
    # were read against the tile alone above
    if {[catch {read_verilog $netlist} message]} {
      fail "netlist: $message"
    }
    link_design mlse_top
    set tiles [get_cells -filter "ref_name == mlse_tile" *]
    puts "netlist: mlse_top, [llength [get_cells *]] instances, [llength $tiles] copies of mlse_tile"
    if {[llength $tiles] != 8} {
      fail "netlist: 8 copies of mlse_tile expected"
    }
    set inside [lmap tile $tiles {format %s/ [get_full_name $tile]}]
    foreach {corner process} $corners {
      if {[catch {read_spef -name $corner -corner $corner [view mlse_top.$corner.spef]} message]} {
        fail "parasitics: $message"
      }
      annotation "mlse_top outside the copies" $corner $inside
    }
  }

  signed_constraints {
    # the project's constraints on the signed-off layout, as sign-off reads them
    set level $::env(READBACK_LEVEL)
    set mode $::env(READBACK_MODE)
    set run [dict get [list mlse_top $signoff_run mlse_tile $::env(READBACK_TILE_SIGNOFF)] $level]
    set spef $run/parasitics/SS.spef
    foreach file [list $run/layout/final.odb $spef] {
      if {![file readable $file]} {
        puts "FAIL missing: $file"
        exit 2
      }
    }
    read_kit_libraries
    if {$level eq "mlse_top"} {
      read_liberty $::env(TILE_VIEWS)/mlse_tile.slow.lib
    }
    read_db $run/layout/final.odb
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    source constraints/$level.$mode.sdc
    foreach clock [all_clocks] {
      set_propagated_clock $clock
    }
    analyse_as_signed_off

    # Sign-off reads the parasitics again here, because the helper's arrivals
    # leave each net's reduced model in place, which a later load never reaches.
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /

    set figures $::env(READBACK_OUT)/constraints/$level.$mode.signed.txt
    file mkdir [file dirname $figures]
    set stream [open $figures w]
    puts $stream "# written by tests/handoff_readback.tcl from constraints/$level.$mode.sdc on $run at SS"
    puts $stream [join [constraint_figures] \n]
    close $stream
    puts "constraints: $level $mode, figures of constraints/$level.$mode.sdc on $run at SS in $figures"
  }

  constraints {
    # the plain SDC in OpenSTA alone, against the project's on the same data
    set level $::env(READBACK_LEVEL)
    set mode $::env(READBACK_MODE)
    if {[file exists /opt/signoff/sdc.tcl]} {
      fail "constraints: /opt/signoff is visible, so the plain SDC would be read with the sign-off helper at hand"
    }
    set sdc [view $level.$mode.sdc]
    set signed $::env(READBACK_OUT)/constraints/$level.$mode.signed.txt
    if {![file readable $signed]} {
      puts "FAIL missing: $signed"
      exit 2
    }

    # Every command must be one of OpenSTA's. Tcl's own (source, set, if) and
    # the procedures of a helper are refused.
    set child [interp create]
    set tcl_commands [interp eval $child {info commands}]
    interp delete $child
    set known [lmap name [info commands] {expr {$name in $tcl_commands ? [continue] : $name}}]
    lappend known list
    set command ""
    set number 0
    set start 0
    foreach line [split [read_text $sdc] \n] {
      incr number
      if {$command eq ""} {
        set start $number
        if {[regexp {^\s*(#|$)} $line]} {
          continue
        }
      }
      append command $line \n
      if {![info complete $command]} {
        continue
      }
      regsub -all {\{[^{}]*\}} $command {} bare
      set names [lmap {match name} [regexp -all -inline {\[\s*([^\s\[\]]+)} $bare] {set name}]
      regexp {^\s*(\S+)} $command -> first
      foreach name [concat $names [list $first]] {
        if {$name ni $known} {
          fail "constraints: $sdc line $start calls $name, which is not an OpenSTA command"
        }
      }
      set command ""
    }
    if {$command ne ""} {
      fail "constraints: $sdc ends inside a command from line $start"
    }

    read_kit_libraries
    if {$level eq "mlse_top"} {
      read_liberty $::env(TILE_VIEWS)/mlse_tile.slow.lib
    }
    read_verilog [view $level.v]
    link_design $level
    read_spef [view $level.slow.spef]
    if {[catch {read_sdc $sdc} message]} {
      fail "constraints: $sdc: $message"
    }
    analyse_as_signed_off

    # Written out again, the session's constraints must equal the file after
    # its first line, so that none was lost on the way in.
    set again $::env(READBACK_OUT)/constraints/$level.$mode.again.sdc
    write_sdc -no_timestamp $again
    set written [split [read_text $again] \n]
    set given [lrange [split [read_text $sdc] \n] 1 end]
    if {$written ne $given} {
      set line 0
      while {$line < [llength $given] && [lindex $written $line] eq [lindex $given $line]} {
        incr line
      }
      fail "constraints: $sdc line [expr {$line + 2}] is not held as written, [lindex $given $line]"
    }

    # clocks, port timing and worst slack within 0.1 ps of the project's SDC
    set figures [constraint_figures]
    set stream [open $::env(READBACK_OUT)/constraints/$level.$mode.plain.txt w]
    puts $stream "# written by tests/handoff_readback.tcl from $sdc in OpenSTA alone"
    puts $stream [join $figures \n]
    close $stream
    set reference {}
    foreach line [lrange [split [string trim [read_text $signed]] \n] 1 end] {
      dict set reference [lrange $line 0 1] $line
    }
    set plain {}
    foreach line $figures {
      dict set plain [lrange $line 0 1] $line
    }
    set differences {}
    foreach key [lsort -unique [concat [dict keys $reference] [dict keys $plain]]] {
      if {![dict exists $reference $key] || ![dict exists $plain $key]} {
        lappend differences "$key in one session only"
        continue
      }
      set theirs [lrange [dict get $reference $key] 2 end]
      foreach {property values} [lrange [dict get $plain $key] 2 end] {
        set others [expr {[dict exists $theirs $property] ? [dict get $theirs $property] : "none"}]
        set same [expr {[llength $values] == [llength $others]}]
        foreach value $values other $others {
          # Tcl may spell an infinite slack INF or Inf once it has read it as a number.
          if {![string equal -nocase $value $other]} {
            set numbers [expr {[string is double -strict $value] && [string is double -strict $other]}]
            set same [expr {$same && $numbers && abs($value - $other) <= 0.1}]
          }
        }
        if {!$same} {
          lappend differences "$key $property $values against $others"
        }
      }
    }
    set clocks [llength [lsearch -all -index 0 $figures clock]]
    set port_count [llength [lsearch -all -index 0 $figures port]]
    foreach check {setup hold} {
      puts [format "constraints: %s %s, worst %s %+.1f ps in OpenSTA alone, %+.1f ps with the project's SDC" $level $mode \
        $check [lindex [dict get $plain [list worst $check]] end] [lindex [dict get $reference [list worst $check]] end]]
    }
    set clocks [expr {$clocks == 1 ? "1 clock" : "$clocks clocks"}]
    puts "constraints: $level $mode, $clocks and $port_count ports compared, [llength $differences] differences over 0.1 ps"
    if {[llength $differences]} {
      fail "constraints: $level $mode differs from the project's SDC: [join [lrange $differences 0 4] {; }]"
    }
  }

  default {
    fail "READBACK_PART $part: abstract, liberty, netlist, signed_constraints or constraints expected"
  }
}
puts "readback $part: PASS"
