source [file join [file dirname [file normalize [info script]]] timing_session.tcl]
package require json

set output [setting CHECK_OUT $project_root/build/checks]/flat_timing
set threads [setting CHECK_THREADS 2]
set sessions {func SS func FF shift SS shift FF}

# ONE SESSION
# A session prints RESULT lines, which the driver below collects.
if {[info exists ::env(CHECK_SESSION)]} {
  suppress_msg 1212
  lassign $::env(CHECK_SESSION) mode corner
  set stem $output/${mode}_$corner
  set failed [catch {
    # PORT REFERENCE
    # The delivered constraints count the port budgets from the register nearest the mean clock arrival
    # of the top's own registers, which the top's sign-off run chose in each mode and corner. This
    # session would take the mean over both levels' registers, so at_mean_arrival here gives the pin
    # that the top's run applied, read from its constraints as written for the same mode and corner.
    set applied [read_report [existing $top_run/timing/$mode/$corner/effective.sdc]]
    set ::port_references {}
    foreach {- clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $applied] {
      if {[dict exists $::port_references $clock] && [dict get $::port_references $clock] ne $pin} {
        error "the top's run used two reference pins for $clock"
      }
      dict set ::port_references $clock $pin
    }
    rename ::source ::session_source
    proc ::source {file args} {
      set result [uplevel 1 [list ::session_source $file {*}$args]]
      if {[file tail $file] eq "sdc.tcl"} {
        proc ::at_mean_arrival {clock} {
          if {![dict exists $::port_references $clock]} {
            error "the top's run names no reference pin for $clock"
          }
          return [list -clock $clock -reference_pin [get_pins [dict get $::port_references $clock]]]
        }
      }
      return $result
    }
    set loaded [catch {load_session flat $mode $corner} message]
    rename ::source {}
    rename ::session_source ::source
    if {$loaded} {
      error $message
    }
    puts "RESULT note port budgets counted from the top's reference pins: $::port_references"
    if {$mode eq "shift"} {
      puts "RESULT note scan_en freed from case analysis, SE held at 1 on [free_scan_enable] scan flops"
    }

    # ANNOTATION
    # A driver whose net reaches no pin (an unused port bit) has nothing to annotate.
    report_parasitic_annotation -report_unannotated > $stem.annotation.txt
    set text [read_report $stem.annotation.txt]
    if {![regexp {Found (\d+) unannotated drivers} $text -> listed] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      error "annotation report not understood"
    }
    set unannotated {}
    set section ""
    foreach line [split $text "\n"] {
      if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
        set section [expr {$partially eq "" ? "none" : "partial"}]
        continue
      }
      if {$section eq "none" && [regexp {^\s+(\S+)} $line -> name]} {
        if {[llength [get_ports -quiet $name]]} {
          set net [get_nets -quiet $name]
        } elseif {[llength [get_pins -quiet $name]]} {
          set net [get_nets -quiet -of_objects [get_pins $name]]
        } else {
          error "unannotated driver $name not found"
        }
        if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
          lappend unannotated $name
        }
      }
    }
    puts "RESULT annotation [llength $unannotated] [expr {$listed - [llength $unannotated]}] $partial [lrange $unannotated 0 4]"

    # CONSTRAINED
    # OpenSTA lists an endpoint whose only paths start at an unclocked input as unconstrained even when a
    # set_max_delay bounds them, so an endpoint counts here only if no constrained path reaches it.
    check_setup -verbose -unconstrained_endpoints -no_clock > $stem.check_setup.txt
    set listed {unconstrained {} unclocked {}}
    set section ""
    foreach line [split [read_report $stem.check_setup.txt] "\n"] {
      if {[regexp {There (?:are|is) \d+ (unconstrained|unclocked)} $line -> section]} {
        continue
      }
      if {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
        dict lappend listed $section $name
      } elseif {[string trim $line] ne ""} {
        set section ""
      }
    }
    set bounded {}
    set endpoints {}
    foreach name [dict get $listed unconstrained] {
      lappend endpoints {*}[expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
    }
    if {[llength $endpoints]} {
      foreach path [find_timing_paths -to $endpoints -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set bounded [get_full_name [get_property $path endpoint]] 1
      }
    }
    set unconstrained {}
    foreach name [dict get $listed unconstrained] {
      if {![dict exists $bounded $name]} {
        lappend unconstrained $name
      }
    }
    set unclocked [dict get $listed unclocked]
    puts "RESULT constrained [llength $unconstrained] [llength $unclocked] [dict size $bounded]\
      [lrange [concat $unconstrained $unclocked] 0 4]"

    # SLACK
    # Every path is judged, and those that start or end at a port are counted apart.
    foreach {side check} {max setup min hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
      set violators [sta::endpoint_violation_count $side]
      set port_count 0
      set port_worst ""
      set other_worst ""
      foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]] ||
            [llength [get_ports -quiet [get_full_name [get_property $path endpoint]]]]} {
          incr port_count
          set port_worst [expr {$port_worst eq "" ? $slack : min($port_worst, $slack)}]
        } else {
          set other_worst [expr {$other_worst eq "" ? $slack : min($other_worst, $slack)}]
        }
      }
      puts [format "RESULT %s %.1f %.1f %d %s %d %s" $check $worst $total $violators \
        [expr {$other_worst eq "" ? "none" : [format %.1f $other_worst]}] $port_count \
        [expr {$port_count ? [format %.1f $port_worst] : "none"}]]
      set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
      puts [format "RESULT path %s %.1f %s %s" $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -path_delay max -format end -group_path_count 10 > $stem.setup.rpt
    report_checks -path_delay max -fields {fanout cap slew input_pins} -digits 1 -group_path_count 3 >> $stem.setup.rpt
    report_checks -path_delay min -format end -group_path_count 10 > $stem.hold.rpt
    report_checks -path_delay min -fields {fanout cap slew input_pins} -digits 1 -group_path_count 3 >> $stem.hold.rpt

    # PARTITION BOUNDARIES
    # Every path through a leaf pin that a partition pin's net drives crosses that partition pin, so the
    # worst slack there is the worst crossing path. A search with -through took over ten minutes in
    # shift mode, so the pins' own slack is read, and the worst path is reported to the endpoint that
    # gives it.
    close [open $stem.boundary.rpt w]
    foreach partition $partitions {
      foreach direction {input output} {
        set loads {}
        foreach pin [get_pins $partition/* -filter "direction == $direction && name != clk"] {
          set iterator [$pin connected_pin_iterator]
          while {[$iterator has_next]} {
            set leaf [$iterator next]
            if {[$leaf is_leaf] && [get_property $leaf direction] eq "input" &&
                [string match $partition/* [get_full_name $leaf]] == ($direction eq "input")} {
              lappend loads $leaf
            }
          }
          $iterator finish
        }
        foreach {side check} {max setup min hold} {
          set worst {}
          foreach leaf $loads {
            set slack [get_property $leaf slack_$side]
            if {[string is double -strict $slack] && ($worst eq "" || $slack < [lindex $worst 0])} {
              set worst [list $slack $leaf]
            }
          }
          if {$worst eq ""} {
            error "no timed pin behind the ${direction}s of $partition"
          }
          lassign $worst slack leaf
          set path ""
          foreach candidate [get_fanout -from $leaf -endpoints_only -flat] {
            if {abs([get_property $candidate slack_$side] - $slack) < 0.05} {
              set path [lindex [find_timing_paths -to $candidate -path_delay $side] 0]
              break
            }
          }
          if {$path eq ""} {
            set path [lindex [find_timing_paths -through $leaf -path_delay $side] 0]
          }
          puts [format "RESULT boundary %s %s %s %.1f %s %s %d" $partition $direction $check $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            [llength $loads]]
          sta::redirect_file_append_begin $stem.boundary.rpt
          sta::report_path_end $path
          sta::redirect_file_end
        }
      }
    }
  } message]
  if {$failed} {
    puts "RESULT error [string map {"\n" " "} $message]"
    exit 2
  }
  puts "RESULT end"
  exit 0
}

# SESSIONS
set failures {}
set results [run_sessions [file normalize [info script]] [lmap {mode corner} $sessions {list $mode $corner}] $output $threads]

# SIGN-OFF SLACK OF EACH LEVEL
proc signoff_figures {run} {
  set file $run/report.json
  if {![file isfile $file]} {
    return {}
  }
  return [dict get [json::json2dict [read_report $file]] figures]
}
set level_figures [dict create dlu_top [signoff_figures $top_run] dlu_walk [signoff_figures $walk_run]]
dict for {level figures} $level_figures {
  if {![dict size $figures]} {
    lappend failures "no sign-off figures for $level"
  }
}

# SUMMARY
foreach {mode corner} $sessions {
  set lines [dict get $results [list $mode $corner]]
  set seen {}
  foreach line $lines {
    set words [lrange $line 1 end]
    set kind [lindex $words 0]
    dict set seen $kind 1
    switch $kind {
      note {
        puts "$mode $corner: [lrange $words 1 end]"
      }
      error {
        lappend failures "$mode $corner: [lrange $words 1 end]"
      }
      annotation {
        lassign $words - missing unloaded partial
        puts "$mode $corner: $missing loaded drivers unannotated, $partial partially, $unloaded drivers of no load left\
          out [lrange $words 4 end]"
        if {$missing || $partial} {
          lappend failures "$mode $corner: $missing drivers unannotated, $partial partially"
        }
      }
      constrained {
        lassign $words - unconstrained unclocked bounded
        puts "$mode $corner: $unconstrained unconstrained endpoints, $unclocked unclocked register pins\
          ($bounded more bounded only by set_max_delay) [lrange $words 4 end]"
        if {$unconstrained || $unclocked} {
          lappend failures "$mode $corner: $unconstrained unconstrained endpoints, $unclocked unclocked register pins"
        }
      }
      setup - hold {
        lassign $words check worst total violators other_worst port_count port_worst
        set compare {}
        dict for {level figures} $level_figures {
          set key ${check}_slack_${mode}_${corner}_ns
          if {[dict exists $figures $key]} {
            lappend compare [format "%s %.1f" $level [expr {1000.0 * [dict get $figures $key]}]]
          } else {
            lappend compare "$level none"
          }
        }
        puts [format "%s %s: %s WNS %.1f ps, TNS %.1f ps, %d endpoints; sign-off %s" $mode $corner $check \
          $worst $total $violators [join $compare ", "]]
        if {$port_count} {
          lappend failures [format "%s %s: %s WNS %s ps on %d port paths" $mode $corner $check $port_worst $port_count]
        }
        if {$other_worst ne "none"} {
          lappend failures [format "%s %s: %s WNS %.1f ps on paths that start and end at registers or macros" \
            $mode $corner $check $other_worst]
        }
      }
      path {
        lassign $words - check slack from to
        puts [format "%s %s: worst %s path %.1f ps, %s -> %s" $mode $corner $check $slack $from $to]
      }
      boundary {
        lassign $words - partition direction check slack from to endpoints
        puts [format "%s %s: %s %ss %s %.1f ps over %d pins (%s -> %s)" $mode $corner $partition \
          $direction $check $slack $endpoints $from $to]
      }
    }
  }
  foreach kind {annotation constrained setup hold boundary end} {
    if {![dict exists $seen $kind]} {
      lappend failures "$mode $corner: no $kind result (see its log)"
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "FLAT TIMING FAIL ([llength $failures] problems, reports in $output)"
  exit 1
}
puts "FLAT TIMING PASS (func and shift at SS and FF, reports in $output)"
exit 0
