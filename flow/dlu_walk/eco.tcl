source $::env(FLOW_SCRIPTS)/session.tcl

read_libraries {SS FF}
read_db $::env(WALK_BUILD)/5_2_route.odb
set ::clock_tree_built 1
read_constraints $::env(WALK_FUNC_SDC)
source $::env(WALK_SCRIPTS)/shift_mode.tcl

# EXTRACTED TIMING
# The parasitics come from a session of their own, which leaves the routed database as it was.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(WALK_BUILD)/5_2_route.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# HOLD BY THRESHOLD VOLTAGE
# Paths left within 10 ps of a hold miss after routing, about 1% of those that global routing left at
# its 10 ps margin, are mended by moving their low-Vt cells to RVT. The flavours share footprint and
# pins, so every wire stays as routed. Each round takes the worst paths again.
proc swap_for_hold {} {
  set swapped {}
  for {set round 0} {$round < 8} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max 10.0 -group_path_count 200 -endpoint_path_count 1]
    if {![llength $paths]} {
      break
    }
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $pin direction] ne "output"} {
          continue
        }
        set master [get_property $cell ref_name]
        if {[string match SDF* $master] || [string match ICG* $master]} {
          continue
        }
        if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem vt]} {
          replace_cell $cell [lindex [get_lib_cells */${stem}R] 0]
          lappend swapped [get_full_name $cell]
        }
      }
    }
  }
  puts "[llength [lsort -unique $swapped]] cells moved to RVT for hold"
  if {[llength [find_timing_paths -path_delay min -slack_max 0.0]]} {
    error "hold misses remain after the threshold voltage swaps"
  }
}

# Each mode in turn, under its own case analysis.
swap_for_hold
enter_shift_mode
swap_for_hold
leave_shift_mode

report_worst_slack -max
report_worst_slack -min

write_db $::env(WALK_BUILD)/5_route.odb
puts "wrote $::env(WALK_BUILD)/5_route.odb"
