source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

set output [setting CHECK_OUT $project_root/build/analysis]
set threads [setting CHECK_THREADS 2]
set levels [setting CHECK_LEVELS {walk top}]
set corners [setting CHECK_CORNERS {SS FF}]
set macro_clocks {fakeram_256x128 clk fakeram_256x64 clk fakeregfile_64x64 rclk fakeregfile_64x64 wclk}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# Insertion of the partition view's clock pin, as the view states it at this corner.
proc view_insertion {file} {
  set text [read_report [existing $file]]
  set insertion {}
  foreach bound {min max} {
    set pattern {pin\("?clk"?\).*?timing_type : BOUND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    if {![regexp [string map [list BOUND $bound] $pattern] $text -> value]} {
      error "$file: no ${bound}_clock_tree_path rise value on pin clk"
    }
    dict set insertion $bound $value
  }
  return $insertion
}

# ONE SESSION
# The clk tree is traced through the netlist from the port. Every combinational cell and clock gate
# that the clock reaches is a clock cell, and its depth counts the clock cells from the port up to and
# including it. Arrivals are those of the edge that the rising edge at the port launches, late
# (arrival_max) unless marked early, with the constraints' derates and the signoff parasitics.
if {[info exists ::env(CHECK_SESSION)]} {
  suppress_msg 1212
  lassign $::env(CHECK_SESSION) level corner
  set failed [catch {
    load_session $level func $corner
    set clock [get_clocks clk]
    set macro_pins [lmap {macro clock_pin} $macro_clocks {string cat $macro / $clock_pin}]
    set sinks {}
    set cells {}
    set visited {}

    # TRACE
    # Each queue entry is a driver pin (the port as {}), with its depth, inversions, clock gate and
    # count of delay buffers on the way from the port.
    set queue [list [list {} 0 0 ungated 0 [get_nets clk]]]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry driver depth inversions group delays net
      set driver_late [expr {$driver eq {} ? 0.0 : [dict get $cells $driver late]}]
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set edge [expr {$inversions % 2 ? "fall" : "rise"}]
        if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set reference [get_property $cell ref_name]
        set late [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        set lib_pin [get_property $pin lib_pin_name]
        set sink {}
        if {"$reference/$lib_pin" in $macro_pins} {
          set sink macros
        } elseif {$reference eq "dlu_walk"} {
          set sink partitions
        } elseif {[get_property $pin is_register_clock] && ![string match ICG* $reference]} {
          set sink registers
        }
        if {$sink ne {}} {
          lappend sinks [list $sink $name $late $early $group $delays]
          continue
        }
        if {[dict exists $visited $name]} {
          error "clock reaches $name twice"
        }
        dict set visited $name 1
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $outputs] != 1 || [regexp {^(DFF|SDF|DLL|DHL|ASYNC)} $reference]} {
          lappend sinks [list other $name/$lib_pin $late $early $group $delays]
          continue
        }
        # CTS balances loads with cells whose outputs are left open, so those count as sinks.
        set out_net [get_nets -quiet -of_objects $outputs]
        if {![llength $out_net] || ![llength [get_pins -quiet -of_objects $out_net -filter "direction == input"]]} {
          lappend sinks [list dummies $name $late $early $group $delays]
          continue
        }
        set out_inversions [expr {$inversions + [string match INV* $reference]}]
        set out_edge [expr {$out_inversions % 2 ? "fall" : "rise"}]
        set out_group $group
        if {[string match ICG* $reference]} {
          lappend sinks [list gates $name $late $early $group $delays]
          regsub {\.u_cell$} $name {} out_group
        }
        set out_delays [expr {$delays + [regexp {^(clock_delay_|delaybuf_)} $name]}]
        dict set cells $outputs [dict create depth [expr {$depth + 1}] reference $reference \
          late [get_property $outputs arrival_max_$out_edge] early [get_property $outputs arrival_min_$out_edge] \
          input_late $late driver_late $driver_late]
        lappend queue [list $outputs [expr {$depth + 1}] $out_inversions $out_group $out_delays $out_net]
      }
    }
    if {![dict size $cells] || ![llength $sinks]} {
      error "no clock tree traced from port clk"
    }

    # LEVELS
    set by_depth {}
    dict for {pin data} $cells {
      dict lappend by_depth [dict get $data depth] $data
    }
    set lines {}
    lappend lines "clock_levels $level func $corner: clk tree from port clk, arrivals in ps (late = arrival_max, early = arrival_min)"
    lappend lines [format "%-5s %6s %8s %8s %8s %8s %8s %8s  %s" depth cells late_min late_mean late_max \
      early_mean cell wire masters]
    foreach depth [lsort -integer [dict keys $by_depth]] {
      set entries [dict get $by_depth $depth]
      set masters {}
      foreach data $entries {
        dict incr masters [dict get $data reference]
      }
      set lates [lmap data $entries {dict get $data late}]
      set earlies [lmap data $entries {dict get $data early}]
      set cell_delays [lmap data $entries {expr {[dict get $data late] - [dict get $data input_late]}}]
      set wire_delays [lmap data $entries {expr {[dict get $data input_late] - [dict get $data driver_late]}}]
      lassign [spread $lates] low average high
      set master_text [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] \
        {string cat $master " " $count}] ", "]
      lappend lines [format "%-5d %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $depth [llength $entries] \
        $low $average $high [mean $earlies] [mean $cell_delays] [mean $wire_delays] $master_text]
      puts [format "RESULT csv %s,%s,depth%d,%d,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f" $level $corner $depth \
        [llength $entries] $low $average $high [mean $earlies] [mean $cell_delays] [mean $wire_delays]]
    }
    lappend lines "cell = output less input arrival, wire = input arrival less the driver's output arrival (port = 0), late means"

    # SINKS
    lappend lines ""
    lappend lines [format "%-36s %6s %8s %8s %8s %8s %8s" sink count late_min late_mean late_max early_min early_mean]
    set by_kind {}
    foreach sink $sinks {
      dict lappend by_kind [lindex $sink 0] $sink
    }
    if {$level eq "top" && [dict exists $by_kind partitions]} {
      set insertion [view_insertion $walk_views/dlu_walk_$corner.lib]
      lappend lines "partition view clk insertion: min_clock_tree_path [dict get $insertion min], max_clock_tree_path [dict get $insertion max] (rise)"
      dict set by_kind "partition registers" [lmap sink [dict get $by_kind partitions] {
        lassign $sink kind name late early
        list partition_registers $name [expr {$late + [dict get $insertion max]}] [expr {$early + [dict get $insertion min]}]
      }]
    }
    foreach kind {registers gates macros partitions "partition registers" dummies other} {
      if {![dict exists $by_kind $kind]} {
        continue
      }
      set entries [dict get $by_kind $kind]
      lassign [spread [lmap sink $entries {lindex $sink 2}]] low average high
      set earlies [lmap sink $entries {lindex $sink 3}]
      set label [dict get {registers "registers (SDF*/DLL*/DFF*)" gates "clock gates (ICG CLK)" macros "macro clock pins"
        partitions "partition clk pins" "partition registers" "partition registers (pin + view)"
        dummies "dummy loads (open output)" other "other pins"} $kind]
      lappend lines [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $label [llength $entries] $low $average $high \
        [tcl::mathfunc::min {*}$earlies] [mean $earlies]]
      puts [format "RESULT csv %s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f,," $level $corner [string map {" " _} $kind] \
        [llength $entries] $low $average $high [mean $earlies]]
    }
    if {[dict exists $by_kind other]} {
      foreach sink [dict get $by_kind other] {
        lappend lines "  other pin: [lindex $sink 1]"
      }
    }

    # CLOCK GROUPS
    lappend lines ""
    lappend lines [format "%-48s %6s %8s %8s %10s %10s" "register group" count late_mean late_max delay_path delay_cells]
    set by_group {}
    foreach sink [dict get $by_kind registers] {
      dict lappend by_group [lindex $sink 4] $sink
    }
    set order [lsort -command {apply {{a b} {expr {[llength [dict get $::by_group $b]] - [llength [dict get $::by_group $a]]}}}} \
      [dict keys $by_group]]
    foreach group $order {
      set entries [dict get $by_group $group]
      set lates [lmap sink $entries {lindex $sink 2}]
      set delays [lmap sink $entries {lindex $sink 5}]
      lappend lines [format "%-48s %6d %8.1f %8.1f %4d..%-4d %10.2f" $group [llength $entries] [mean $lates] \
        [tcl::mathfunc::max {*}$lates] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] [mean $delays]]
    }
    lappend lines "delay_path = delay buffers (clock_delay_*, delaybuf_*) on a register's path, fewest..most; delay_cells = mean"

    set handle [open $output/clock_levels_${level}_$corner.txt w]
    puts $handle [join $lines "\n"]
    close $handle
    puts "RESULT groups [dict size $by_group] [llength $sinks]"
  } message]
  if {$failed} {
    puts "RESULT error [string map {"\n" " "} $message]"
    exit 2
  }
  puts "RESULT end"
  exit 0
}

# SESSIONS
set sessions {}
foreach level $levels {
  foreach corner $corners {
    lappend sessions [list $level $corner]
  }
}
set results [run_sessions [file normalize [info script]] $sessions $output/logs $threads]

# SUMMARY
set failures {}
set rows {level,corner,row,count,late_min,late_mean,late_max,early_mean,cell,wire}
foreach session $sessions {
  lassign $session level corner
  set seen {}
  foreach line [dict get $results $session] {
    set words [lrange $line 1 end]
    dict incr seen [lindex $words 0]
    switch [lindex $words 0] {
      csv {
        lappend rows [lindex $words 1]
      }
      error {
        lappend failures "$level $corner: [lrange $words 1 end]"
      }
    }
  }
  foreach kind {csv groups end} {
    if {![dict exists $seen $kind]} {
      lappend failures "$level $corner: no $kind result (see its log)"
    }
  }
  if {[file isfile $output/clock_levels_${level}_$corner.txt] && [dict exists $seen end]} {
    puts [read_report $output/clock_levels_${level}_$corner.txt]
  }
}
set handle [open $output/clock_levels_[join $levels _].csv w]
puts $handle [join $rows "\n"]
close $handle

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "CLOCK LEVELS FAIL ([llength $failures] problems, logs in $output/logs)"
  exit 1
}
puts "CLOCK LEVELS DONE (levels $levels, func, corners $corners; tables in $output)"
exit 0
