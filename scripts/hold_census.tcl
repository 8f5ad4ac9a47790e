source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

set output [setting CHECK_OUT $project_root/build/analysis]
set threads [setting CHECK_THREADS 2]
set levels [setting CHECK_LEVELS {walk top}]
set stage_folders [dict create walk [setting CHECK_WALK_STAGE_DIR $project_root/build/dlu_walk] \
  top [setting CHECK_TOP_STAGE_DIR $project_root/build/dlu_top]]
set stage_lists [dict create walk [setting CHECK_WALK_STAGES {4_1_tree 4_1_cts 4_cts 5_1_balance 5_1_grt 5_route 6_final}] \
  top [setting CHECK_TOP_STAGES {4_1_tree 4_2_repair 4_cts 5_1_grt 5_2_route 5_3_eco 5_4_vt 6_final}]]
set shown_rows [setting CHECK_CENSUS_ROWS 15]
set macro_groups {u_bank0.u_macro "macro u_bank0" u_bank1.u_macro "macro u_bank1" u_bank2.u_macro "macro u_bank2"
  u_bank3.u_macro "macro u_bank3" u_directory.u_macro directory u_rob_ram.u_macro rob}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc hold_name {name} {
  return [regexp {^hold[0-9]+$} $name]
}

proc port_group {name} {
  regsub {\[.*$} $name {} name
  return "port $name"
}

# CLOCK GROUP
# A clock pin's group is the clock gate that its clock passes last, found by walking back through
# the buffers of the tree to the port.
proc clock_group {pin} {
  global group_of_net
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return unclocked
  }
  set net_name [get_full_name $net]
  if {[dict exists $group_of_net $net_name]} {
    return [dict get $group_of_net $net_name]
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} {
    set group ungated
  } else {
    set cell [get_cells -of_objects $driver]
    set reference [get_property $cell ref_name]
    if {[string match ICG* $reference]} {
      regsub {\.u_cell$} [get_full_name $cell] {} group
    } else {
      set group unclocked
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_property $input clocks]]} {
          set group [clock_group $input]
          break
        }
      }
    }
  }
  dict set group_of_net $net_name $group
  return $group
}

# SCAN CHAIN
# In shift the group is the scan chain, named by the port or partition pin at its head. The walk goes
# back from a flop's SI through buffers and hold cells to the previous flop's output.
proc scan_chain {cell} {
  global chain_of_cell
  set walked {}
  set chain unknown
  while {1} {
    if {[dict exists $chain_of_cell $cell]} {
      set chain [dict get $chain_of_cell $cell]
      break
    }
    lappend walked $cell
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SI"]
    set driver {}
    while {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} {
        break
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {![llength $driver]} {
        break
      }
      set source [get_cells -of_objects $driver]
      if {![regexp {^(BUF|HB)} [get_property $source ref_name]]} {
        break
      }
      set pin [get_pins -of_objects $source -filter "direction == input"]
    }
    if {![llength $driver]} {
      if {[llength $pin] && [llength [get_nets -quiet -of_objects $pin]]} {
        set chain "chain [get_full_name [get_nets -of_objects $pin]]"
      }
      break
    }
    set source [get_cells -of_objects $driver]
    set reference [get_property $source ref_name]
    if {$reference eq "dlu_walk"} {
      set chain "chain [get_full_name $driver]"
      break
    }
    if {![string match SDF* $reference]} {
      break
    }
    set cell $source
  }
  foreach walked_cell $walked {
    dict set chain_of_cell $walked_cell $chain
  }
  return $chain
}

# A path end's group: a port by its name, a macro or partition by its instance, a flop by its clock.
proc end_group {pin mode} {
  global macro_groups
  if {[get_property $pin is_port]} {
    return [port_group [get_full_name $pin]]
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[dict exists $macro_groups $name]} {
    return [dict get $macro_groups $name]
  }
  if {[get_property $cell ref_name] eq "dlu_walk"} {
    return $name
  }
  if {$mode eq "shift"} {
    return [scan_chain $cell]
  }
  foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $clock_pin is_register_clock]} {
      return [clock_group $clock_pin]
    }
  }
  return "unclocked [get_property $cell ref_name]"
}

proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  set lib_pin [get_property $pin lib_pin_name]
  if {[regexp {^(fakeram|fakeregfile|dlu_walk)} $reference]} {
    regsub {\[.*$} $lib_pin {} lib_pin
    return "$reference/$lib_pin"
  }
  return $lib_pin
}

# STAGE SESSION
# Only instance names and masters are needed, so the database is read without libraries.
if {[info exists ::env(CHECK_SESSION)] && [lindex $::env(CHECK_SESSION) 0] eq "stage"} {
  lassign $::env(CHECK_SESSION) - level stage
  set failed [catch {
    read_db [existing [dict get $stage_folders $level]/$stage.odb]
    set block [ord::get_db_block]
    if {[$block findNet clk] eq "NULL"} {
      error "$stage.odb has no clk net"
    }
    set micron [$block getDbUnitsPerMicron]
    set masters {}
    foreach instance [$block getInsts] {
      if {![hold_name [$instance getName]]} {
        continue
      }
      set master [$instance getMaster]
      puts "RESULT hold [$instance getName] [$master getName]"
      dict set masters [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
    dict for {master area} $masters {
      puts "RESULT area $master $area"
    }
  } message]
  if {$failed} {
    puts "RESULT error [string map {"\n" " "} $message]"
    exit 2
  }
  puts "RESULT end"
  exit 0
}

# CENSUS SESSION
# Each chain is the run of hold cells on the worst hold path through a hold cell that no earlier chain
# holds. The chain's delay is the sum of its hold cells' own arc delays on that path, early and derated.
if {[info exists ::env(CHECK_SESSION)]} {
  suppress_msg 1212
  lassign $::env(CHECK_SESSION) - level mode
  set failed [catch {
    load_session $level $mode FF
    if {$mode eq "shift"} {
      puts "RESULT note scan_en freed from case analysis, SE held at 1 on [free_scan_enable] scan flops"
    }
    set group_of_net {}
    set chain_of_cell {}
    set holds [lsearch -all -inline -regexp [lmap cell [get_cells -quiet hold*] {get_full_name $cell}] {^hold[0-9]+$}]
    if {![llength $holds]} {
      error "no hold cells in the netlist"
    }
    set assigned {}
    set untimed 0
    foreach hold $holds {
      if {[dict exists $assigned $hold]} {
        continue
      }
      set through [get_pins -of_objects [get_cells $hold] -filter "direction == output"]
      set worst {}
      foreach path_end [find_timing_paths -path_delay min -through $through -group_path_count 1] {
        if {$worst eq {} || [get_property $path_end slack] < [get_property $worst slack]} {
          set worst $path_end
        }
      }
      if {$worst eq {}} {
        dict set assigned $hold untimed
        incr untimed
        continue
      }
      # Every path query is read out before the groups are found, as a pin's clock query can free the path.
      set slack [get_property $worst slack]
      set startpoint [get_property $worst startpoint]
      set endpoint [get_property $worst endpoint]
      set kind [end_kind $endpoint]
      set scan_end [expr {$kind eq "SI" || ($kind eq "port" && [string match scan_out* [get_full_name $endpoint]])}]
      set cells 0
      set delay 0.0
      set previous {}
      foreach point [get_property $worst points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [hold_name [set owner [get_full_name [get_cells -of_objects $pin]]]]} {
          if {[get_property $pin direction] eq "output" && $previous ne {}} {
            set delay [expr {$delay + $arrival - $previous}]
            if {![dict exists $assigned $owner]} {
              dict set assigned $owner $hold
              incr cells
            }
          }
          set previous $arrival
        }
      }
      if {!$cells} {
        error "worst hold path through $hold does not pass it"
      }
      if {$mode eq "shift" && !$scan_end} {
        continue
      }
      puts "RESULT chain [list [end_group $startpoint $mode] [end_group $endpoint $mode] $kind $cells \
        [format %.1f $delay] [format %.1f $slack] [get_full_name $endpoint]]"
    }
    puts "RESULT cells [llength $holds] $untimed"
  } message]
  if {$failed} {
    puts "RESULT error [string map {"\n" " "} $message]"
    exit 2
  }
  puts "RESULT end"
  exit 0
}

# STAGE SESSIONS
# The stage databases are read by OpenROAD, one fresh process each.
proc run_stage_sessions {script sessions folder} {
  file mkdir $folder
  set results {}
  foreach session $sessions {
    set ::env(CHECK_SESSION) $session
    set log $folder/[join $session _].log
    catch {exec openroad -no_splash -exit -threads 1 $script > $log 2>@1}
    dict set results $session [regexp -all -inline -line {^RESULT .*$} [read_report $log]]
  }
  unset ::env(CHECK_SESSION)
  return $results
}

proc check_results {session lines} {
  global failures
  set kinds [lmap line $lines {lindex $line 1}]
  foreach line $lines {
    if {[lindex $line 1] eq "error"} {
      lappend failures "$session: [lrange $line 2 end]"
    }
  }
  if {"end" ni $kinds} {
    lappend failures "$session: no end result (see its log)"
    return 0
  }
  return 1
}

set failures {}
set script [file normalize [info script]]
foreach level $levels {
  set lines {}

  # HOLD CELLS BY STAGE
  set sessions [lmap stage [dict get $stage_lists $level] {list stage $level $stage}]
  set results [run_stage_sessions $script $sessions $output/logs]
  lappend lines "hold_census $level: hold* cells by stage database ([dict get $stage_folders $level])"
  lappend lines [format "%-12s %6s %6s %8s %10s  %s" stage cells added removed "area_um2" masters]
  set before {}
  set seen {}
  foreach session $sessions {
    if {![check_results $session [dict get $results $session]]} {
      lappend lines [format "%-12s %s" [lindex $session 2] "failed, see its log"]
      continue
    }
    set present {}
    set areas {}
    set masters {}
    foreach line [dict get $results $session] {
      switch [lindex $line 1] {
        hold {
          dict set present [lindex $line 2] [lindex $line 3]
        }
        area {
          dict set areas [lindex $line 2] [lindex $line 3]
        }
      }
    }
    set added 0
    set area 0.0
    dict for {name master} $present {
      if {![dict exists $seen $name]} {
        incr added
        dict set seen $name 1
      }
      dict incr masters $master
      set area [expr {$area + [dict get $areas $master]}]
    }
    set removed 0
    foreach name [dict keys $before] {
      if {![dict exists $present $name]} {
        incr removed
      }
    }
    set before $present
    lappend lines [format "%-12s %6d %6d %8d %10.2f  %s" [lindex $session 2] [dict size $present] $added $removed $area \
      [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {string cat $master " " $count}] ", "]]
  }
  lappend lines "added = names first seen in that stage, removed = names of the stage before that are gone"

  # CENSUS BY CLOCK GROUP
  # The top's shift session ran for over 28 minutes without ending, so the modes can be chosen.
  set sessions [lmap mode [setting CHECK_CENSUS_MODES {func shift}] {list census $level $mode}]
  set results [run_sessions $script $sessions $output/logs $threads]
  set csv [list "mode,launch,capture,kind,cells,delay,slack,endpoint"]
  foreach session $sessions {
    set mode [lindex $session 2]
    if {![check_results $session [dict get $results $session]]} {
      lappend lines "" "census $level $mode failed, see its log"
      continue
    }
    set rows {}
    set chains 0
    set total 0
    foreach line [dict get $results $session] {
      switch [lindex $line 1] {
        chain {
          lassign [lrange $line 2 end] launch capture kind cells delay slack endpoint
          dict update rows [list $launch $capture $kind] row {
            dict incr row chains
            dict incr row cells $cells
            dict lappend row delays $delay
            dict lappend row slacks $slack
          }
          incr chains
          incr total $cells
          lappend csv [join [list $mode $launch $capture $kind $cells $delay $slack $endpoint] ,]
        }
        cells {
          lassign [lrange $line 2 end] hold_cells untimed
          lappend lines "" "census $level $mode at FF: $hold_cells hold cells in the final netlist, $untimed on no timed hold path"
        }
        note {
          lappend lines "census $level $mode: [lrange $line 2 end]"
        }
      }
    }
    if {$mode eq "shift"} {
      lappend lines "shift lists only chains whose worst hold path ends on an SI pin or a scan_out port"
    }
    lappend lines "$chains chains with $total hold cells, delay and slack in ps (delay = the hold cells' own arcs)"
    lappend lines [format "%-44s %-44s %-8s %6s %6s %8s %8s" launch capture pin chains cells delay slack]
    set order [lsort -integer -decreasing -index 0 [lmap key [dict keys $rows] {list [dict get $rows $key cells] $key}]]
    set other {chains 0 cells 0 delays {} slacks {}}
    set shown 0
    foreach entry $order {
      set key [lindex $entry 1]
      set row [dict get $rows $key]
      if {[incr shown] > $shown_rows} {
        dict incr other chains [dict get $row chains]
        dict incr other cells [dict get $row cells]
        dict lappend other delays {*}[dict get $row delays]
        dict lappend other slacks {*}[dict get $row slacks]
        continue
      }
      lassign $key launch capture kind
      lappend lines [format "%-44s %-44s %-8s %6d %6d %8.1f %8.1f" $launch $capture $kind [dict get $row chains] \
        [dict get $row cells] [mean [dict get $row delays]] [mean [dict get $row slacks]]]
    }
    if {[dict get $other chains]} {
      lappend lines [format "%-44s %-44s %-8s %6d %6d %8.1f %8.1f" other "([expr {[dict size $rows] - $shown_rows}] rows)" - \
        [dict get $other chains] [dict get $other cells] [mean [dict get $other delays]] [mean [dict get $other slacks]]]
    }
  }

  set handle [open $output/hold_census_$level.txt w]
  puts $handle [join $lines "\n"]
  close $handle
  set handle [open $output/hold_census_${level}_chains.csv w]
  puts $handle [join $csv "\n"]
  close $handle
  puts [join $lines "\n"]
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "HOLD CENSUS FAIL ([llength $failures] problems, logs in $output/logs)"
  exit 1
}
puts "HOLD CENSUS DONE (levels $levels; tables in $output)"
exit 0
