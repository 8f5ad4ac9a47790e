source $::env(FLOW_SCRIPTS)/clock_tree.tcl

# TREE QUERIES
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc is_register {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match SDF* $name] || [string match DLL* $name]}
}

# Register clock pins below a net, through buffers and not through clock gates
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      # The tree builder's dummy loads drive no net.
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[register_sinks $output]
      }
    } elseif {[is_register $inst]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  expr {$sum / [llength $iterms]}
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# TREE EDITS
# Every clock buffer stands on a supply strap (place_clock_buffer in the shared clock tree procs).
proc new_buffer {master_name name input location} {
  place_clock_buffer $master_name $name $input $location
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [location $inst] inst_x inst_y
    set x [expr {$x + $inst_x / [llength $insts]}]
    set y [expr {$y + $inst_y / [llength $insts]}]
  }
  list $x $y
}

# CLOCK GROUPS
# Every group of registers is balanced as one: the registers on the tree itself at the tree's first
# buffer, and each gate's registers at the gate. Each group is a list of the pin that delay buffers
# go ahead of, the sinks whose mean arrival is balanced, and the lead before the target. The macros'
# clock pins form groups of their own with a lead.
proc clock_groups {macro_lead} {
  set block [ord::get_db_block]
  set root_net [[[$block findInst clkbuf_root] findITerm Y] getNet]
  set tree_root ""
  set groups {}
  set macro_groups {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    while {[string match clock_delay_* [[$iterm getInst] getName]]} {
      set next ""
      foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
        if {![$load isOutputSignal]} {
          set next $load
        }
      }
      set iterm $next
    }
    if {[string match clkbuf_gate_* [[$iterm getInst] getName]]} {
      continue
    }
    if {$tree_root ne ""} {
      error "the clock root drives more than the register tree and the gate feeds"
    }
    set tree_root $iterm
  }
  lappend groups [list $tree_root [register_sinks $root_net] 0.0]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend groups [list [$inst findITerm CLK] [register_sinks [[$inst findITerm GCLK] getNet]] 0.0]
    } elseif {[string match clkbuf_u_bank* [$inst getName]]} {
      set macro_pins {}
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend macro_pins $load
        }
      }
      lappend macro_groups [list [$inst findITerm A] $macro_pins $macro_lead]
    }
  }
  concat $groups $macro_groups
}

# Delay buffers stand beside the pin that they delay, the last one added nearest to it.
proc delay_buffers {pin} {
  set pads {}
  set net [$pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
      break
    }
    set pads [linsert $pads 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $pads
}

proc add_delay_buffer {pin} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst clock_delay_$index] ne "NULL"} {
    incr index
  }
  set input [$pin getNet]
  $pin disconnect
  set pad [new_buffer BUFx4_ASAP7_75t_L clock_delay_$index $input [location [$pin getInst]]]
  $pin connect [[$pad findITerm Y] getNet]
  return $pad
}

proc remove_delay_buffer {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# Each round takes the latest group without delay buffers as the target, adds buffers to the groups
# that are early and takes them off those that have become late. A change moves the other groups on
# the same feed, so a group takes at most one buffer a round unless it is far off. A group that would
# undo its last change a second time keeps the nearer of its two states and is left alone from then
# on. The edits run between the two scripts, which update placement and parasitics.
proc balance_clock_groups {groups step rounds before_edits after_edits} {
  set last_change {}
  set frozen {}
  set reversals {}
  for {set round 0} {$round < $rounds} {incr round} {
    set target 0.0
    set means {}
    foreach group $groups {
      lassign $group pin sinks lead
      set mean [expr {[mean_arrival $sinks] + $lead}]
      lappend means $mean
      if {![llength [delay_buffers $pin]]} {
        set target [expr {max($target, $mean)}]
      }
    }

    set moves {}
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] pin sinks lead
      set late [expr {$target - [lindex $means $index]}]
      set move 0
      if {$late > 0.6 * $step} {
        set move [expr {max(1, int($late / $step) - 1)}]
      } elseif {$late < -0.6 * $step && [llength [delay_buffers $pin]]} {
        set move -1
      }
      if {[dict exists $frozen $index]} {
        set move 0
      } elseif {[dict exists $last_change $index] && $move * [lindex [dict get $last_change $index] 0] < 0} {
        dict incr reversals $index
        if {[dict get $reversals $index] > 1} {
          lassign [dict get $last_change $index] last_move last_late
          set move [expr {abs($last_late) < abs($late) ? -$last_move : 0}]
          dict set frozen $index 1
        }
      }
      if {$move != 0} {
        dict set last_change $index [list $move $late]
        lappend moves $index $move
      }
    }
    set changed 0
    foreach {index move} $moves {
      incr changed [expr {abs($move)}]
    }
    puts [format "balance round %d: target %.1f ps, %d delay buffers changed" $round $target $changed]
    if {!$changed} {
      break
    }

    uplevel #0 $before_edits
    foreach {index move} $moves {
      set pin [lindex [lindex $groups $index] 0]
      for {set count 0} {$count < $move} {incr count} {
        add_delay_buffer $pin
      }
      for {set count 0} {$count > $move} {incr count -1} {
        remove_delay_buffer [lindex [delay_buffers $pin] end]
      }
    }
    uplevel #0 $after_edits
  }

  set spread {}
  foreach group $groups {
    lassign $group pin sinks lead
    set offset [expr {[mean_arrival $sinks] + $lead - $target}]
    lappend spread $offset
    puts [format "balanced %-50s %3d sinks %2d delay buffers %+6.1f ps" [pin_name $pin] [llength $sinks] \
      [llength [delay_buffers $pin]] $offset]
  }
  puts [format "target arrival %.1f ps, group means %+.1f to %+.1f ps of it" $target \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
}

# EARLY SINKS
# A register that the tree builder hung on a net near the root is clocked well before the rest of its
# group, which the group's mean hides. Each register more than two steps early gets delay buffers of
# its own ahead of its clock pin, to within a step of its group's mean.
proc delay_early_sinks {groups step before_edits after_edits} {
  set early {}
  foreach group $groups {
    lassign $group pin sinks lead
    set mean [mean_arrival $sinks]
    foreach sink $sinks {
      set late [expr {$mean - [arrival $sink]}]
      if {$late > 2 * $step} {
        lappend early $sink [expr {int(floor($late / $step + 0.5))}]
      }
    }
  }
  if {![llength $early]} {
    puts "no early clock sinks"
    return
  }
  uplevel #0 $before_edits
  set added 0
  foreach {sink count} $early {
    for {set index 0} {$index < $count} {incr index} {
      add_delay_buffer $sink
      incr added
    }
  }
  uplevel #0 $after_edits
  puts "[expr {[llength $early] / 2}] early clock sinks, $added delay buffers ahead of them"
}
