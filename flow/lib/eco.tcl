source $::env(SCRIPTS_DIR)/load.tcl

# The routed block is read with the flow's libraries at both corners and its
# own SDC, whose port budgets follow the built tree. The SDC is written out
# before a block adds repair-only constraints.
proc eco_load {sdc} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ECO_DATABASE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
}

# One extraction with the platform's rules serves the slow and the fast corner.
proc eco_extract {stage} {
  if {![info exists ::eco_extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::eco_extraction_corner 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/eco_$stage.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# register clock pins over the limit, in ps at the worst corner
proc eco_clock_slews {limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

proc eco_report {stage clock_limit} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts "eco $stage: $corner setup [eco_ps [sta::worst_slack_scene $scene max]] ps,\
      hold [eco_ps [sta::worst_slack_scene $scene min]] ps"
  }
  puts "eco $stage: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
  set over [eco_clock_slews $clock_limit]
  puts "eco $stage: [llength $over] register clock pins over $clock_limit ps of slew"
  foreach entry [lrange $over 0 9] {
    puts [format "eco $stage:   %s %.1f ps" {*}$entry]
  }
}

# Each net's pins and each instance's master and place, so that changed
# nets can be found once the repairs are legal.
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_cells {}
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::eco_pins {}
  foreach net [$block getNets] {
    dict set ::eco_pins [$net getName] [eco_net_pins $net]
  }
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $::eco_cells $name] || [dict get $::eco_cells $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# A clock leaf net that also reaches far loads slows the edges at its own
# flops. Its loads beyond the reach, in groups, get a buffer halfway to them.
# Held nets of the built tree keep their loads.
proc eco_pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_split_far_loads {limit_ps reach_um group_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set group_size [expr {$group_um * $dbu}]
  set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  set nets {}
  foreach entry [eco_clock_slews $limit_ps] {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $entry 0]]]]
    if {![$net isDoNotTouch]} {
      dict set nets [$net getName] $net
    }
  }
  set added 0
  dict for {name net} $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lassign [eco_pin_location $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [eco_pin_location $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [list $iterm $x $y]
      }
    }
    if {![llength $far]} {
      puts "eco: $name has no load beyond $reach_um um"
    }
    while {[llength $far]} {
      lassign [lindex $far 0] first first_x first_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $group_size} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set x [expr {($driver_x + $sum_x / [llength $group]) / 2}]
      set y [expr {($driver_y + $sum_y / [llength $group]) / 2}]
      set index 0
      while {[$block findInst clock_far_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $buffer_master clock_far_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block clock_far_${index}_net]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $branch
      }
      puts "eco: clock_far_$index takes [llength $group] loads of $name"
      incr added
    }
  }
  return $added
}

# The global router is set up in this session ahead of the edits. Every net
# still has its wires then, so it keeps the final route's guides and routes
# nothing (GRT-0014), and the incremental route adds guides for the changed
# nets only.
proc eco_start {} {
  remove_fillers
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$arguments
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  global_route -start_incremental
  eco_snapshot
}

# Only new and resized cells move: every other placed cell is held in place
# while the placer legalizes.
proc eco_legalize {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::eco_cells $name]} {
      continue
    }
    if {[lindex [dict get $::eco_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires are destroyed on every signal net, the held clock nets included, and
# the guides are kept. With the wires of unchanged nets kept, the router's
# first pass on run 5's top passed 145,000 markers before it was stopped, or
# 300,000 before it crashed when those nets had lost their guides.
proc eco_unroute {} {
  set block [ord::get_db_block]
  set changed 0
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [eco_net_pins $net]} {
      incr changed
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [llength [eco_changed_cells]] new, resized or moved cells, $changed nets with new or\
    changed pins, $destroyed wires destroyed"
}

proc eco_route {} {
  global_route -end_incremental
  set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  tee -variable ::eco_route_log [list detailed_route {*}$arguments]
  set counts [regexp -all -inline {Number of violations = (\d+)} $::eco_route_log]
  puts "eco: router markers [lindex $counts 1] after the first pass,\
    [drt::detailed_route_num_drvs] at the end"
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}

# fill, supplies of the new cells, and the database for the final report
proc eco_finish {} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

proc eco_new_cells {} {
  set hold 0
  set other 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] in {CORE_SPACER}} {
      continue
    }
    if {![dict exists $::eco_cells $name]} {
      if {[string match hold* $name]} {
        incr hold
      } else {
        incr other
      }
    } elseif {[lindex [dict get $::eco_cells $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "eco: $hold hold buffers and $other other new cells inserted, $resized cells resized"
}
