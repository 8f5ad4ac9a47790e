source $::env(FLOW_SCRIPTS)/session.tcl

read_libraries {SS FF}
read_liberty -corner SS $::env(TOP_WALK_LIB_SLOW)
read_liberty -corner FF $::env(TOP_WALK_LIB_FAST)
read_db $::env(TOP_BUILD)/5_3_shift.odb
apply_dont_use
set_wire_estimates
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(TOP_SCRIPTS)/tracks_check.tcl
set block [ord::get_db_block]

# The database is written ahead of extraction, which drops the router's patches. Without repair it
# goes on unchanged.
source $::env(TOP_SCRIPTS)/supplies.tcl
write_db $::env(TOP_BUILD)/5_3_eco.odb

# EXTRACTION
# The SPEF is read for each corner, since one read for both left the fast corner's hold a few ps off.
set spef $::env(TOP_BUILD)/5_3_eco.spef
proc extract {} {
  global spef platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner SS $spef
  read_spef -corner FF $spef
}
extract

# CONSTRAINTS
# The port budgets count from the register whose clock arrival is nearest the mean, which the SDC picks
# as it is read. Read before extraction, it picked another register than signoff did on the same layout,
# and the first routed top's port paths read up to 50 ps apart from signoff's; so the constraints are
# read on the extracted layout, as in signoff.
set ::clock_tree_built 1
read_constraints $::env(TOP_FUNC_SDC)
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
# The fanout count is left out: with no fanout limit set, OpenSTA's count crashes.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# BOUNDARY HOLD
# Flat timing, with the partitions' netlists and parasitics, read hold on a path from a partition's output
# about 10 ps worse than the partition's timing view gave, so paths launched by a macro keep 20 ps of
# hold. Their slack is read with the paths from the standard-cell registers and the ports made false;
# the false paths are taken out again after the boundary pass. OpenSTA counts the macros among the
# registers, since their Liberty has clock-to-output arcs, so they are taken out of that list.
set cell_registers {}
foreach cell [all_registers] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend cell_registers $cell
  }
}
puts "[llength $cell_registers] standard-cell registers"
proc boundary_paths {action} {
  foreach from [list $::cell_registers [all_inputs -no_clocks]] {
    if {$action eq "only"} {
      set_false_path -hold -from $from
    } else {
      unset_path_exceptions -hold -from $from
    }
  }
}
boundary_paths only
set boundary_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
boundary_paths all
puts [format "hold from macros: %.1f ps" $boundary_slack]

# UNROUTED NETS
# The shift stage's delay cells come unrouted.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts "$unrouted nets unrouted"

# REPAIR
# Repair runs where the extracted layout keeps less than 25 ps of setup at SS or 5 ps of hold at either
# corner, misses an electrical limit, where a macro's paths have less than 20 ps of hold, or where nets
# are unrouted. Routing detours can take a long net past the slew limit, so the electrical repair runs
# first, with test_mode and scan_en freed as in placement. Setup is brought back to 25 ps and leaves
# the hold cells in, and hold keeps 10 ps, because routing the design again moves some hold slacks by a
# few ps; hold repair leaves 25 ps of setup, since delay cells of 125 ps at the slow corner once took a
# port path into a setup miss.
# PATH STRAIGHTENING
# Sizing does not move a cell, and a setup path whose gates the placer took away from their neighbours
# on the path keeps its detour: the first routed tops' worst path, req_valid to u_request.ready, ran
# from a gate beside the register 47 um up to two gates placed with their other inputs and 47 um back.
# Before repair, on the extracted timing, each endpoint that misses the setup aim on a path without
# delay cells (those paths are hold-bound, and the threshold-voltage ECO after routing serves them) is
# looked at: where one to three consecutive cells of its path, each driving only the next cell,
# lengthen the path by more than 20 um against the straight line between their neighbours on it, they
# move onto that line. Every other input of a moving cell whose path gains more than 2 um of wire must
# keep 10 ps of setup slack, counting 1 ps per um gained, with what the rest of the run of cells gains
# or loses after it.
proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_xy {pin} {
  if {[get_property $pin is_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [inst_xy [[sta::sta_to_db_pin $pin] getInst]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# The point of segment a-b at fraction f.
proc along {a b f} {
  return [list [expr {round([lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0]))}] \
    [expr {round([lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1]))}]]
}
proc single_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      return [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2}]
    }
  }
  return 0
}
# The late paths into an endpoint, each once, as a list of {instance position input-pin} from the
# startpoint ({"" position ""}) to the endpoint's register; a path with a delay cell is left out. They
# are all read before any cell moves, since a move invalidates the paths found before it. Up to 50
# paths are read, since a path through other gates can lie 20 ps behind the worst.
proc late_chains {end aim} {
  set chains {}
  set seen {}
  foreach path_end [find_timing_paths -path_delay max -to [get_pins $end] -group_path_count 50 \
    -endpoint_path_count 50 -unique_paths_to_endpoint -slack_max $aim] {
    set start [get_property $path_end startpoint]
    set start_name [get_full_name $start]
    set chain [list [list "" [pin_xy $start] ""]]
    set started 0
    set delay_cell 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {!$started} {
        set started [expr {[get_full_name $pin] eq $start_name}]
        continue
      }
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[string match HB* [[$inst getMaster] getName]]} {
        set delay_cell 1
      }
      if {[get_property $pin direction] eq "input"} {
        lappend chain [list $inst {} [get_full_name $pin]]
      }
    }
    set names [lmap link $chain {lindex $link 2}]
    if {!$delay_cell && $names ni $seen} {
      lappend seen $names
      lappend chains $chain
    }
  }
  return $chains
}

proc straighten {end aim} {
  set moved 0
  foreach chain [late_chains $end $aim] {
    incr moved [straighten_chain $chain $end]
  }
  return $moved
}

proc straighten_chain {chain end} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # Positions as they stand now, after the moves for earlier paths.
  for {set k 1} {$k < [llength $chain]} {incr k} {
    lset chain $k 1 [inst_xy [lindex [lindex $chain $k] 0]]
  }
  set moved 0
  set last [expr {[llength $chain] - 1}]
  for {set first 1} {$first < $last} {incr first} {
    foreach width {3 2 1} {
      set stop [expr {$first + $width - 1}]
      if {$stop >= $last} {
        continue
      }
      set run [lrange $chain $first $stop]
      set ok 1
      foreach link $run {
        set inst [lindex $link 0]
        if {![single_load $inst] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
          set ok 0
        }
      }
      if {!$ok} {
        continue
      }
      set before [lindex [lindex $chain [expr {$first - 1}]] 1]
      set after [lindex [lindex $chain [expr {$stop + 1}]] 1]
      set length [distance $before [lindex [lindex $run 0] 1]]
      for {set k 0} {$k < $width - 1} {incr k} {
        set length [expr {$length + [distance [lindex [lindex $run $k] 1] [lindex [lindex $run $k+1] 1]]}]
      }
      set length [expr {$length + [distance [lindex [lindex $run end] 1] $after]}]
      set direct [distance $before $after]
      if {$length - $direct <= 20 * $dbu} {
        continue
      }
      # New places, spread along the line.
      set places {}
      for {set k 0} {$k < $width} {incr k} {
        lappend places [along $before $after [expr {($k + 1.0) / ($width + 1)}]]
      }
      # Wire change on each link of the run from cell k on: into k+1 ... and out of the run.
      set old_xy [lmap link $run {lindex $link 1}]
      for {set k 0} {$k < $width} {incr k} {
        set gain 0
        for {set j $k} {$j < $width} {incr j} {
          set next_old [expr {$j + 1 < $width ? [lindex $old_xy $j+1] : $after}]
          set next_new [expr {$j + 1 < $width ? [lindex $places $j+1] : $after}]
          set gain [expr {$gain + [distance [lindex $places $j] $next_new] - [distance [lindex $old_xy $j] $next_old]}]
        }
        set inst [lindex [lindex $run $k] 0]
        set on_path [lindex [lindex $run $k] 2]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
          if {$pin eq "" || [get_full_name $pin] eq $on_path} {
            continue
          }
          set driver ""
          foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set driver [pin_xy $other]
          }
          foreach other [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
            set driver [pin_xy $other]
          }
          if {$driver eq ""} {
            continue
          }
          set added [expr {([distance $driver [lindex $places $k]] - [distance $driver [lindex $old_xy $k]] + $gain) / double($dbu)}]
          set slack [get_property $pin slack_max]
          if {$slack ne "INF" && $added > 2 && $slack - $added < 10} {
            set ok 0
          }
        }
      }
      if {!$ok} {
        continue
      }
      for {set k 0} {$k < $width} {incr k} {
        set inst [lindex [lindex $run $k] 0]
        set place [lindex $places $k]
        set box [$inst getBBox]
        $inst setLocation [expr {[lindex $place 0] - ([$box xMax] - [$box xMin]) / 2}] \
          [expr {[lindex $place 1] - ([$box yMax] - [$box yMin]) / 2}]
        puts [format "  %s moved %.1f um onto the line of %s's path" [$inst getName] \
          [expr {[distance $place [lindex $old_xy $k]] / double($dbu)}] $end]
        lset chain [expr {$first + $k}] 1 $place
        incr moved
      }
      break
    }
  }
  return $moved
}

if {$setup_slack < 25 || $hold_slack < 5 || $electrical > 0 || $boundary_slack < 20 || $unrouted > 0} {
  # A move invalidates the paths found before it, so only the endpoints' names are kept. Each
  # endpoint's late paths are all read before its first move: a moved cell's nets have no parasitics
  # until routing, so a path through them reads fast afterwards. With the worst path alone, the first
  # top so rebuilt kept req_valid's path into u_request.ready through another input of the same last
  # gate, 60 um up, at -4.3 ps after routing.
  set straightened 0
  set late_ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 25] {
    lappend late_ends [get_full_name [get_property $path_end endpoint]]
  }
  foreach end $late_ends {
    incr straightened [straighten $end 25]
  }
  puts "$straightened cells moved onto their paths' lines"
  # The delay cells are held while the electrical repair runs, which would otherwise size the ones that
  # drive long nets up to buffers and take the shift stage's hold out of the scan_in paths again.
  set delay_cells {}
  foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend delay_cells $inst
    }
  }
  set test_inputs [get_ports {test_mode scan_en}]
  unset_case_analysis $test_inputs
  repair_design -max_wire_length 100 -slew_margin 20 -cap_margin 20
  set_case_analysis 0 $test_inputs
  foreach inst $delay_cells {
    $inst setDoNotTouch 0
  }
  if {$setup_slack < 25} {
    repair_timing -setup -setup_margin 25 -skip_buffer_removal
  }
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin 10 -setup_margin 25
  boundary_paths only
  repair_timing -hold -hold_margin 20 -setup_margin 25
  boundary_paths all
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  check_placement -verbose

  # ROUTING AGAIN
  # In a new session on the routed database, incremental global routing handed the detailed router
  # guides for all 19,000 nets, and it started from about 250,000 violations over the old wires. Every
  # signal wire is therefore taken out and the design is routed again from a fresh global route.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 30 -congestion_report_file $::env(TOP_BUILD)/reports/5_3_congestion.rpt
  detailed_route \
    -output_drc $::env(TOP_BUILD)/reports/5_3_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
  check_antennas -report_file $::env(TOP_BUILD)/reports/5_3_antennas.rpt
  global_connect
  source $::env(TOP_SCRIPTS)/supplies.tcl
  write_stage $::env(TOP_BUILD)/5_3_eco.odb
  extract
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
} else {
  puts "no repair needed: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
}
