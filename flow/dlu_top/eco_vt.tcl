source $::env(FLOW_SCRIPTS)/session.tcl

# THRESHOLD-VOLTAGE ECO ON THE ROUTED DATABASE
# The routed top's last misses lie on the request port's input paths: setup at SS on the paths whose
# hold cells the fast corner asked for, and hold at FF on their neighbours. The port budgets count
# from the reference register's clock arrival, and the capture register's has no common path with
# it, so the 5% derates on the whole insertion delay narrow the window at both ends. Each such path
# has room inside that window, so the fix is a cell of another threshold voltage on the path: the
# three flavours of a cell share one layout, so the routing stays as it is and only the masters
# change. Setup misses take faster flavours, hold misses slower ones, one cell at a time, and a swap
# stays only if the endpoint gains and no path through the cell falls below the limits below.
read_libraries {SS FF}
read_liberty -corner SS $::env(TOP_WALK_LIB_SLOW)
read_liberty -corner FF $::env(TOP_WALK_LIB_FAST)
read_db $::env(TOP_BUILD)/5_3_eco.odb
source $::env(TOP_SCRIPTS)/tracks_check.tcl
set block [ord::get_db_block]

# PARASITICS
# The ECO stage's extraction of the same routed database, read for each corner.
read_spef -corner SS $::env(TOP_BUILD)/5_3_eco.spef
read_spef -corner FF $::env(TOP_BUILD)/5_3_eco.spef

# CONSTRAINTS
# Read on the extracted layout, as in signoff. With both corners loaded the SDC takes one reference
# register for both, the one whose arrival is nearest the mean at both corners; signoff takes the
# nearest at each corner alone. The aims below keep room for the difference.
set ::clock_tree_built 1
read_constraints $::env(TOP_FUNC_SDC)

# AIMS
# Setup at SS and hold at FF, in ps. A swap is kept only if every path through the cell keeps
# at least the guard of the other kind, or what it had if that was less.
set setup_aim 30.0
set hold_aim 8.0
set setup_guard 30.0
set hold_guard 10.0
set max_passes 4

# Flavours in order of speed. A cell's name ends in its flavour.
set flavours {R L SL}
proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}

# The next flavour of the instance's master in the given direction (1 faster, -1 slower), or "".
proc next_flavour {inst direction} {
  global flavours
  set master [[$inst getMaster] getName]
  set split [flavour_of $master]
  if {$split eq ""} {
    return ""
  }
  lassign $split stem flavour
  set index [expr {[lsearch $flavours $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set name $stem[lindex $flavours $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# The instance's worst setup (max) or hold (min) slack over its signal pins, in ps: at a register's
# inputs the checks that end there (a faster register has another setup and hold time), at the
# outputs every path that the new delay moves.
proc through_slack {inst side} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc endpoint_slack {pin side} {
  return [get_property [get_pins $pin] slack_$side]
}

# The standard cells on an endpoint's worst path, from its start to its end, clock network left out.
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    # A port has no instance.
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# One round over the endpoints that miss an aim. side max: setup, faster flavours; side min: hold,
# slower ones. Returns the number of swaps kept.
proc repair_side {side} {
  global setup_aim hold_aim
  set aim [expr {$side eq "max" ? $setup_aim : $hold_aim}]
  # A swap invalidates the paths found before it, so only the endpoints' names are kept, and each
  # endpoint's worst path is found again when its turn comes.
  set ends {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $aim -sort_by_slack] {
    lappend ends [get_full_name [get_property $path_end endpoint]]
  }
  puts "[llength $ends] endpoints below $aim ps ([expr {$side eq "max" ? "setup" : "hold"}])"
  return [repair_ends $side $ends $aim]
}

# Swaps on the worst path of each endpoint until it reaches AIM. Returns the number of swaps kept.
proc repair_ends {side ends aim} {
  global setup_guard hold_guard
  if {$side eq "max"} {
    set direction 1
    set other min
    set guard $hold_guard
  } else {
    set direction -1
    set other max
    set guard $setup_guard
  }
  set kept 0
  foreach end $ends {
    set slack [endpoint_slack $end $side]
    if {$slack >= $aim} {
      continue
    }
    set path_end [find_timing_paths -path_delay $side -to [get_pins $end] -endpoint_path_count 1]
    set cells [path_cells $path_end]
    # The cells are tried from the endpoint back, since the last cells of these paths are the ones
    # that no other endpoint shares.
    foreach inst [lreverse $cells] {
      while {$slack < $aim} {
        set target [next_flavour $inst $direction]
        if {$target eq ""} {
          break
        }
        set old_master [[$inst getMaster] getName]
        set old_other [through_slack $inst $other]
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$target] 0]
        set new_slack [endpoint_slack $end $side]
        set new_other [through_slack $inst $other]
        if {$new_slack > $slack && $new_other >= min($guard, $old_other)} {
          puts [format "  %s %s -> %s: %s %.1f -> %.1f ps" [$inst getName] $old_master $target $end $slack $new_slack]
          set slack $new_slack
          incr kept
        } else {
          replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$old_master] 0]
          break
        }
      }
      if {$slack >= $aim} {
        break
      }
    }
    if {$slack < $aim} {
      puts [format "  %s stays at %.1f ps" $end $slack]
    }
  }
  return $kept
}

# The worst slacks are read from the worst path of each group: after swaps, OpenSTA's worst-slack
# figure read -1772 ps in a trial on the first routed top where no path was worse than -1.0 ps, and a
# new session on the written database agreed with the paths.
proc worst_path_slack {side} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}
proc report_state {label} {
  puts [format "%s: setup %.1f ps, hold %.1f ps" $label [worst_path_slack max] [worst_path_slack min]]
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
}

# LATER CAPTURE
# An endpoint that stays below the setup aim once its path's cells are swapped can gain only from a
# later capture clock. On build B2 that was req_valid to u_request.u_buffer.count[1] (+22.0 ps at
# signoff): a 170 um wire from the port on the die's south edge to the request buffer, three repeaters
# on it and every cell already of the fastest flavour, captured by a register on the ungated tree,
# which arrives about 20 ps before the mean at SS. The leaf buffer that clocks such a register is then
# swapped to a slower flavour, one step at a time, and then the buffers above it while each clocks at
# most 200 registers and no gate, macro or partition. A register below the buffer whose hold falls
# below the guard gets slower flavours on its own hold paths first, and the step stays only if the
# endpoint gains and every register below the buffer keeps the guards, or what it had if that was
# less: hold 10 ps on every signal pin, and setup 30 ps on the paths that it launches. A leaf that clocks a register the constraints took as a port
# reference is left alone, since the port budgets count from its arrival.
proc reference_registers {} {
  set registers {}
  foreach key [array names ::clock_arrival::chosen] {
    set label [join [lrange [split $key ,] 1 end] ,]
    lappend registers [string map {\\ ""} [string range $label 0 [expr {[string last / $label] - 1}]]]
  }
  if {![llength $registers]} {
    error "the constraints chose no port reference register"
  }
  return $registers
}

# The clock buffer that drives an instance's pin PIN, or "".
proc clock_driver {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [$driver getInst]
  }
  return ""
}

# The registers below a clock buffer, through further buffers, or "" where a clock gate, a macro or
# a partition hangs below it, whose own tree the step would move too.
proc buffer_registers {buffer} {
  set registers {}
  foreach iterm [$buffer getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || $inst eq $buffer} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set below [buffer_registers $inst]
        if {$below eq ""} {
          return ""
        }
        lappend registers {*}$below
      } elseif {[[$inst getMaster] isBlock] || [string match ICG* $master] ||
                [[$load getMTerm] getName] ne "CLK"} {
        return ""
      } else {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# A swap is tried on the leaf first and then on the buffers above it, while a buffer clocks at most
# this many registers.
set max_step_registers 200

proc delay_capture {references} {
  global setup_aim setup_guard hold_guard max_step_registers
  set kept 0
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $setup_aim -sort_by_slack] {
    lappend ends [get_full_name [get_property $path_end endpoint]]
  }
  foreach end $ends {
    set slack [endpoint_slack $end max]
    set pin [get_pins $end]
    if {$slack >= $setup_aim || [get_property $pin is_port]} {
      continue
    }
    set register [[sta::sta_to_db_pin $pin] getInst]
    set buffer [clock_driver $register CLK]
    if {$buffer eq ""} {
      puts "  $end: no clock buffer on its clock pin"
      continue
    }
    while {$buffer ne "" && $slack < $setup_aim} {
      set registers [buffer_registers $buffer]
      if {![llength $registers] || [llength $registers] > $max_step_registers} {
        puts "  $end: [$buffer getName] clocks [llength $registers] registers, gates or blocks; no later step"
        break
      }
      # The database escapes brackets in names, and the timer's names do not.
      set names [lmap inst $registers {string map {\\ ""} [$inst getName]}]
      if {[llength [common_items $names $references]]} {
        puts "  $end: [$buffer getName] clocks a port reference register"
        break
      }
      set before {}
      foreach inst $registers {
        dict set before [$inst getName] [list [through_slack $inst min] [launch_slack $inst]]
      }
      while {$slack < $setup_aim} {
        set target [next_flavour $buffer -1]
        if {$target eq ""} {
          break
        }
        set old_master [[$buffer getMaster] getName]
        replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$target] 0]
        # A register whose hold falls below the guard gets slower flavours on its own worst hold
        # paths, as in the passes above, before the step is judged.
        foreach inst $registers {
          set floor [expr {min($hold_guard, [lindex [dict get $before [$inst getName]] 0])}]
          if {[through_slack $inst min] < $floor} {
            set pins {}
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
                set data_pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                if {$data_pin ne "" && [get_property $data_pin slack_min] < $floor} {
                  lappend pins [get_full_name $data_pin]
                }
              }
            }
            incr kept [repair_ends min $pins $floor]
          }
        }
        set new_slack [endpoint_slack $end max]
        set worst ""
        foreach inst $registers {
          lassign [dict get $before [$inst getName]] old_min old_max
          if {[through_slack $inst min] < min($hold_guard, $old_min) ||
              [launch_slack $inst] < min($setup_guard, $old_max)} {
            set worst [format "%s at %.1f ps hold, %.1f ps launch" [$inst getName] [through_slack $inst min] \
              [launch_slack $inst]]
            break
          }
        }
        if {$new_slack > $slack && $worst eq ""} {
          puts [format "  %s %s -> %s (%d registers): %s %.1f -> %.1f ps" [$buffer getName] $old_master $target \
            [llength $registers] $end $slack $new_slack]
          set slack $new_slack
          incr kept
        } else {
          replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$old_master] 0]
          puts [format "  %s stays %s: %s would read %.1f ps%s" [$buffer getName] $old_master $end $new_slack \
            [expr {$worst eq "" ? "" : ", $worst below a guard"}]]
          break
        }
      }
      if {$slack < $setup_aim} {
        set buffer [clock_driver $buffer A]
      }
    }
  }
  return $kept
}

# The worst setup slack of the paths that a register launches, in ps: a later clock takes it from them.
proc launch_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc common_items {a b} {
  return [lmap item $a {expr {$item in $b ? $item : [continue]}}]
}

report_state before
set total 0
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set kept [expr {[repair_side max] + [repair_side min]}]
  incr total $kept
  puts "pass $pass: $kept swaps"
  if {$kept == 0} {
    break
  }
}
set references [reference_registers]
puts "port reference registers: $references"
set kept [delay_capture $references]
incr total $kept
puts "later capture: $kept swaps"
report_state after
puts "$total swaps in all"
report_check_types -max_slew -max_capacitance -violators

# Supplies stay on their nets across the master swaps.
global_connect
source $::env(TOP_SCRIPTS)/supplies.tcl
write_db $::env(TOP_BUILD)/5_4_vt.odb
puts "wrote $::env(TOP_BUILD)/5_4_vt.odb"
