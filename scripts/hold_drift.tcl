source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

set level [setting CHECK_LEVEL walk]
set output [setting CHECK_OUT $project_root/build/analysis]/hold_drift_$level
set threads [setting CHECK_THREADS 2]
set stage_db [setting CHECK_STAGE_DB $project_root/build/dlu_$level/5_1_grt.odb]
set window [setting CHECK_WINDOW 40.0]

# ONE SESSION
# The estimate session reads the global-route database and its routes' parasitics, as the flow's hold
# repair does. The extracted session reads the signed-off netlist and parasitics. Each writes the
# worst FF hold slack of every endpoint within 100 ps.
if {[info exists ::env(CHECK_SESSION)]} {
  lassign $::env(CHECK_SESSION) source mode
  set failed [catch {
    if {$source eq "estimate"} {
      source $project_root/flow/common/session.tcl
      read_libraries FF
      if {$level eq "top"} {
        read_liberty [existing $walk_views/dlu_walk_FF.lib]
      }
      read_db [existing $stage_db]
      if {![grt::have_routes]} {
        error "$stage_db has no global routes"
      }
      set ::clock_tree_built 1
      read_constraints [existing $constraints/dlu_$level.$mode.sdc]
      set_wire_estimates
      estimate_parasitics -global_routing
    } else {
      load_session $level $mode FF
    }
    if {$mode eq "shift"} {
      free_scan_enable
    }
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 100] {
      puts [format "RESULT slack %s %.2f" [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
      incr count
    }
    puts "RESULT endpoints $count"
  } message]
  if {$failed} {
    puts "RESULT error [string map {"\n" " "} $message]"
    exit 2
  }
  puts "RESULT end"
  exit 0
}

# SESSIONS
file mkdir $output
set slacks {}
set failures {}
foreach source {estimate extracted} {
  foreach mode {func shift} {
    set ::env(CHECK_SESSION) [list $source $mode]
    set log $output/${source}_$mode.log
    set env_settings [list FLOW_PLATFORM_DIR=$platform "FLOW_VT_LIST=LVT RVT SLVT" \
      "FLOW_MACRO_NAMES=[expr {$level eq "top" ? "fakeram_256x64 fakeregfile_64x64" : "fakeram_256x128"}]"]
    # The estimate needs OpenROAD's database and routes, the extracted netlist only the timer.
    set tool [expr {$source eq "estimate" ? "openroad" : "sta"}]
    catch {exec env {*}$env_settings $tool -no_splash -exit -threads $threads [file normalize [info script]] \
      > $log 2>@1}
    set handle [open $log]
    set lines [regexp -all -inline -line {^RESULT .*$} [read $handle]]
    close $handle
    set seen {}
    foreach line $lines {
      set words [lrange $line 1 end]
      dict incr seen [lindex $words 0]
      switch [lindex $words 0] {
        slack {
          dict set slacks $source $mode [lindex $words 1] [lindex $words 2]
        }
        error {
          lappend failures "$source $mode: [lrange $words 1 end]"
        }
      }
    }
    foreach kind {endpoints end} {
      if {![dict exists $seen $kind]} {
        lappend failures "$source $mode: no $kind result (see $log)"
      }
    }
  }
}
unset ::env(CHECK_SESSION)
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "HOLD DRIFT FAIL"
  exit 1
}

# DRIFT
# For each endpoint that the estimate put within the window of a miss, the change from the estimate to
# the extracted slack. Endpoints that the later stages repaired again are counted too, so the lowest
# figures bound what a margin at this stage must cover.
puts [format "%-6s %8s %8s %8s %8s %8s %8s %8s" mode matched mean p01 p05 p50 lowest covered]
foreach mode {func shift} {
  set drifts {}
  dict for {endpoint estimate} [dict get $slacks estimate $mode] {
    if {$estimate > $window || ![dict exists $slacks extracted $mode $endpoint]} {
      continue
    }
    lappend drifts [expr {[dict get $slacks extracted $mode $endpoint] - $estimate}]
  }
  if {![llength $drifts]} {
    puts "$mode: no endpoint within $window ps in both sessions"
    continue
  }
  set sorted [lsort -real $drifts]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  foreach share {0.01 0.05 0.50} {
    set quantile($share) [lindex $sorted [expr {int($share * ($count - 1))}]]
  }
  set covered 0
  foreach drift $sorted {
    if {$drift >= -10.0} {
      incr covered
    }
  }
  puts [format "%-6s %8d %8.1f %8.1f %8.1f %8.1f %8.1f %7.1f%%" $mode $count $mean $quantile(0.01) \
    $quantile(0.05) $quantile(0.50) [lindex $sorted 0] [expr {100.0 * $covered / $count}]]
}
puts "Drift in ps from the stage's estimate to the extracted FF hold slack, for endpoints within $window ps"
puts "in the estimate; covered is the share that a 10 ps margin would hold."
puts "HOLD DRIFT DONE ($level, [file tail $stage_db])"
exit 0
