source $::env(FLOW_SCRIPTS)/session.tcl

# The tree is built and balanced at the slow corner alone, so that every arrival read below is that
# corner's. Repair with both corners follows in the next stage.
read_libraries SS
read_liberty -corner SS $::env(TOP_WALK_LIB_SLOW)
read_db $::env(TOP_BUILD)/3_place.odb
apply_dont_use
read_constraints $::env(TOP_FUNC_SDC)
set_wire_estimates
# The platform's clock wire estimate (51 ohm/um) is far above M5's, where the trunks run.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TCK GATE
# The gate that passes tck to the clk and aclk muxes in test mode is the one tck load that must not be
# delayed with the test data register's tree. It drives the clk mux, and its tck pin hangs on the
# trunk from the tck port.
set tck_gate ""
set clk_mux [[[$block findNet clk_core] getFirstOutput] getInst]
foreach input [$clk_mux getITerms] {
  set driver [expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? [[$input getNet] getFirstOutput] : "NULL"}]
  if {$driver eq "NULL" || ![string match AND* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {[set source [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
      set net [[[$source getInst] findITerm A] getNet]
    }
    if {[$net getName] eq "tck"} {
      set tck_gate [$driver getInst]
      set tck_gate_pin [[$iterm getMTerm] getName]
    }
  }
}
if {$tck_gate eq ""} {
  error "no gate passes tck to the clk_core mux"
}
# The tree builder would put the gate on a macro tree of tck of its own, with delay buffers that match
# it to the test data register's tree, so the gate is off the tck net until the tree is built.
set tck_gate_iterm [$tck_gate findITerm $tck_gate_pin]
$tck_gate_iterm disconnect

# MACRO CLOCK PINS
# The tree builder would put the partitions and memories on a macro tree of their own and delay the
# register tree to meet the partitions' insertion delay. They are taken off clk_core here, the memories
# go onto the register tree's leaves and each partition gets a branch of its own after the tree.
set macro_pins {}
foreach iterm [[$block findNet clk_core] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "[llength $macro_pins] macro clock pins taken off clk_core"

# CLK_CORE TREES
# The tree builder would put the clock gates on a macro tree of its own and hold the registers back to
# it with chains of delay buffers. The clk_core registers hang on leaf buffers of at most 24 registers
# each instead: each gate's at the gate, which moves to their centre, and the ungated registers under a
# root of their own. The gates hang on eight feeds by place. The mux output drives the feeds and the
# register root, and gets its root buffer with the partitions' branches below.
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  build_gated_tree $gate 24
}
set clk_core [$block findNet clk_core]
build_register_tree $clk_core 24
build_feeds $clk_core $gates 8
set_placement_padding -global -left 1 -right 1
detailed_placement

# ACLK AND TCK TREES
# The tree builder builds the aclk and tck trees. It adds delay buffers of its own, which are bypassed,
# and the trees are delayed at their roots below.
clock_tree_synthesis \
  -clk_nets {aclk_core tck} \
  -delay_buffer_derate 0 \
  -sink_clustering_enable \
  -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L

set bypassed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set moved {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend moved $iterm
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr bypassed
}
puts "$bypassed delay buffers of the tree builder bypassed"

set ::clock_tree_built 1
read_constraints $::env(TOP_FUNC_SDC)

# TCK TRUNK
# The tck port stands on the north edge, about 190 um from the gate at the die's centre, and the gate
# gets a trunk of its own like clk and aclk.
source $::env(TOP_SCRIPTS)/trunk.tcl
$tck_gate_iterm connect [$block findNet tck]
clock_trunk tck $tck_gate_iterm
estimate_parasitics -placement

# LATENCY PROBES
proc latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  expr {$sum / [llength $pins]}
}

# The partition's Liberty gives the insertion delay from its clk pin to its registers as the
# min_clock_tree_path and max_clock_tree_path arcs, and the midpoint stands for its registers.
proc partition_insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text found]} {
    error "$file has no clk pin"
  }
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set arc [string first "timing_type : $type;" $text [lindex $found 0]]
    if {$arc < 0 || ![regexp -start $arc {cell_rise\(scalar\)\s*\{\s*values\("([-+0-9.eE]+)"\)} $text -> value]} {
      error "$file gives no $type for its clk pin"
    }
    lappend values $value
  }
  puts "partition insertion from $file: [join $values { to }] ps"
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# Each step of a delay chain is one buffer placed beside the chain's load, so that a long wire stays
# driven by the same cell. insert_buffer is given the names, since it crashes when it makes them up.
set delay_count 0
proc add_delay {load_pin} {
  global delay_count
  set pin [get_pins $load_pin]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count
  incr delay_count
}

# Buffers go ahead of the load pins until the probes' latency is within half a step of the target.
proc delay_to {load_pins probe_pins target} {
  set step_delay 16.0
  for {set step 0} {$step < 60} {incr step} {
    set before [latency $probe_pins]
    if {$before >= $target - $step_delay / 2} {
      return $step
    }
    foreach pin $load_pins {
      add_delay $pin
    }
    detailed_placement
    estimate_parasitics -placement
    set step_delay [expr {[latency $probe_pins] - $before}]
  }
  error "[llength $probe_pins] probes stay at [latency $probe_pins] ps against $target ps after 60 buffers"
}

# Registers are the scan flops and lockup latches, which leaves out the clock gates.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $cell] || [string match DLL* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

# MEMORY CLOCK PINS
# Each memory clock pin gets a leaf buffer of its own beside it, fed from the net above the nearest
# register-tree leaf outside the clock gates, so the memory is clocked with the registers around it
# and no leaf carries more than the tree builder gave it.
proc ungated {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  expr {[$net getName] eq "clk_core"}
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [ungated [[$inst findITerm Y] getNet]]} {
    lappend leaves $inst
  }
}
set memory_pins {}
foreach iterm $macro_pins {
  if {[[[$iterm getInst] getMaster] getName] ne "dlu_walk"} {
    dict lappend memory_pins "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" $iterm
  }
}
dict for {name iterms} $memory_pins {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_clk_leaf]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {$pin_x - round(3.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "$name: [llength $iterms] clock pins on ${name}_clk_leaf, beside [$nearest getName]"
}
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# CLOCK PIN SLEW
# Every clock pin must stay within 60 ps at every corner, the slow one included, and routing added up
# to 30 ps to these estimates, so the drivers of clock pins over 35 ps are mended: registers, lockup
# latches, memories and the clock gates' CLK pins, and the inputs of the tree's own buffers.
# The tree builder leaves some buffers of the gated trees at a branch point far from their registers:
# such a buffer moves to the centre of its loads when that is more than 15 um away. A load more than
# 15 um from a buffer that stays gets a copy of the buffer of its own beside it, fed from the same net.
# A clock gate with a load that far gets a BUFx12 beside it, since the gate itself cannot be copied, and
# any other driver is swapped for the next size up.
set stronger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R}
set far [expr {15 * $dbu}]
for {set round 0} {$round < 3} {incr round} {
  set slow_pins {}
  foreach pin [get_fanout -from [get_ports {clk aclk tck}] -flat -trace_arcs enabled] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input" ||
        ![regexp {^(BUF|ICG|SDF|DLL|fake)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    # The tree builder's dummy loads drive nothing and are left as they are.
    set load_inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match BUF* [[$load_inst getMaster] getName]] && [[$load_inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    if {[get_property $pin slew_max_rise] > 35.0} {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL" &&
          ![llength [[$iterm getNet] getBTerms]]} {
        error "[get_full_name $pin] is at [get_property $pin slew_max_rise] ps with no cell driving it"
      }
      # A pin on a clock port's own net gets a trunk from the port.
      if {[[$iterm getNet] getFirstOutput] eq "NULL"} {
        clock_trunk [[lindex [[$iterm getNet] getBTerms] 0] getName] $iterm [[$iterm getInst] getName]
        continue
      }
      dict lappend slow_pins [[[$iterm getNet] getFirstOutput] getInst] $iterm
    }
  }
  dict for {inst iterms} $slow_pins {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    set output [$inst findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
    lassign [$inst getLocation] x y
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    set outliers {}
    set leaf 1
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {abs($pin_x - $x) + abs($pin_y - $y) > $far} {
        lappend outliers $iterm
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    # A buffer above the leaves is only sized up: moving it or copying it would unbalance the branches
    # below it.
    if {[string match BUF* $cell] && !$leaf} {
      if {[dict exists $stronger $cell]} {
        replace_cell [get_cells $name] [dict get $stronger $cell]
        puts "$name: $cell to [dict get $stronger $cell]"
      } else {
        puts "$name: $cell has no stronger replacement"
      }
    } elseif {[string match BUF* $cell] && abs($centre_x - $x) + abs($centre_y - $y) > $far} {
      $inst setLocation $centre_x $centre_y
      puts [format "%s: moved %.1f um to its loads" $name [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]]
    } elseif {[string match BUF* $cell] && [llength $outliers]} {
      foreach iterm $outliers {
        set register [[$iterm getInst] getName]
        set copy [odb::dbInst_create $block [$inst getMaster] ${register}_clk_leaf]
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        set net [odb::dbNet_create $block ${register}_clk]
        $net setSigType CLOCK
        [$copy findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        lassign [$iterm getAvgXY] found pin_x pin_y
        $copy setLocation $pin_x $pin_y
        $copy setPlacementStatus PLACED
        puts "$register: own copy of $name beside it"
      }
    } elseif {[string match ICG* $cell] && [llength $outliers] && [$block findInst ${name}_gclk_buffer] eq "NULL"} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] ${name}_gclk_buffer]
      set net [odb::dbNet_create $block ${name}_gclk_root]
      $net setSigType CLOCK
      set gated_net [$output getNet]
      $output disconnect
      $output connect $net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $gated_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "$name: BUFx12 beside it"
    } elseif {[dict exists $stronger $cell]} {
      replace_cell [get_cells $name] [dict get $stronger $cell]
      puts "$name: $cell to [dict get $stronger $cell]"
    } else {
      puts "$name: $cell has no stronger replacement"
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# PARTITION BRANCHES
# The mux output gets one strong buffer, which feeds the register tree and four branches, so that the
# mux sees the same load while the branches are tuned. Each partition's branch is a chain of BUFx16f
# from beside the root, at most 90 um apart, to a BUFx12 beside the partition's clk pin, the cell that
# the partition's timing views are written with.
set insertion [partition_insertion $::env(TOP_WALK_LIB_SLOW)]
set mux [[[$block findNet clk_core] getFirstOutput] getInst]
lassign [$mux getLocation] root_x root_y
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets clk_core] \
  -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
  -buffer_name clk_core_root -net_name clk_core_root_net
# insert_buffer appends a number to the names that it is given, so the new net is found from the mux.
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux_net [$iterm getNet]
  }
}
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
set root_net [[$root_buffer findITerm Y] getNet]
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set pin_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set placement_offset [expr {round(3.0 * $dbu)}]
set branches {}
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "dlu_walk"} {
    continue
  }
  set name [$inst getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set pin_side_x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $placement_offset :
    [$box xMax] + $placement_offset}]
  set start_y [expr {$root_y + $placement_offset}]
  set length [expr {abs($pin_side_x - $root_x) + abs($pin_y - $start_y)}]
  set stages [expr {max(1, int(ceil($length / (90.0 * $dbu))))}]
  set points [list root ${name}_clk_trunk $root_x $start_y]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    lappend points stage$stage ${name}_clk_branch$stage [expr {round($root_x + $share * ($pin_side_x - $root_x))}] \
      [expr {round($start_y + $share * ($pin_y - $start_y))}]
  }
  lappend points pin ${name}_clk $pin_side_x $pin_y
  set previous $root_net
  foreach {part net_name x y} $points {
    set buffer [odb::dbInst_create $block [expr {$part eq "pin" ? $pin_master : $branch_master}] ${name}_clk_$part]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block $net_name]
    $previous setSigType CLOCK
    [$buffer findITerm Y] connect $previous
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $iterm connect $previous
  dict set branches $name ${name}_clk_pin/A
}
detailed_placement
estimate_parasitics -placement

# GROUP BALANCE
# The registers fall into groups that the tree builder balanced separately: the ungated registers, and
# those behind each clock gate. A partition's registers are reached through its branch and its own
# insertion delay. Every group is delayed to the latest of them, a gate's ahead of its CLK pin, the
# ungated registers' where their tree leaves the root net and a partition's ahead of the buffer beside
# its pin, until its mean is within half a step of the target. The output port registers come to the
# target with the others, and the input port registers are set ahead of it below.
set groups {}
set ungated_entries {}
foreach pin [register_clock_pins clk] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set gate ""
  set entry ""
  while {$net ne $root_net && [set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$driver getInst]
      set entry [$gate findITerm CLK]
      set net [$entry getNet]
    } elseif {[string match BUF* $master]} {
      set entry [[$driver getInst] findITerm A]
      set net [$entry getNet]
    } else {
      break
    }
  }
  if {$gate eq ""} {
    dict lappend groups ungated $pin
    dict set ungated_entries "[[$entry getInst] getName]/[[$entry getMTerm] getName]" 1
  } else {
    dict lappend groups [$gate getName] $pin
  }
}
set entries [dict create ungated [dict keys $ungated_entries]]
dict for {name pins} $groups {
  if {$name ne "ungated"} {
    dict set entries $name [list $name/CLK]
  }
}
puts "[llength [dict get $groups ungated]] ungated registers entering at [dict get $entries ungated]"

proc group_latency {name} {
  global groups insertion
  if {[dict exists $groups $name]} {
    return [latency [dict get $groups $name]]
  }
  expr {[latency [get_pins $name/clk]] + $insertion}
}
set names [concat [dict keys $groups] [dict keys $branches]]
dict for {name load} $branches {
  dict set entries $name [list $load]
}

set target 0.0
foreach name $names {
  set target [expr {max($target, [group_latency $name])}]
}
puts [format "groups balanced to %.1f ps" $target]

set step_delay 16.0
for {set round 0} {$round < 30} {incr round} {
  set added 0
  foreach name $names {
    if {[group_latency $name] < $target - $step_delay / 2} {
      foreach pin [dict get $entries $name] {
        add_delay $pin
        incr added
      }
    }
  }
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  puts "balance round $round: $added delay buffers"
}
foreach name $names {
  puts [format "%s: %.1f ps" $name [group_latency $name]]
}

# ACLK TREE
# Configuration and status cross between aclk and the clk registers of u_registers, so the aclk tree is
# delayed at its root to their latency and the crossing needs no hold buffers.
set meeting [get_pins {u_registers.*/CLK}]
set meeting_latency [latency $meeting]
set aclk_loads {}
foreach iterm [[$block findNet aclk_core] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend aclk_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set aclk_pins [register_clock_pins aclk]
set steps [delay_to $aclk_loads $aclk_pins $meeting_latency]
puts [format "aclk tree: %d delay buffers, %.1f ps against %.1f ps at u_registers" $steps [latency $aclk_pins] \
  $meeting_latency]

# TCK TREE
# The test data register's tree is delayed at its root to the mean latency of the clk registers in
# shift, so that the scan and test ports, timed in shift from the mean of every register, meet them
# without hold buffers, and the chain crossing through the lockup latches sees little skew. The trunk
# to the muxes keeps its own timing.
set gate_net [[$tck_gate findITerm $tck_gate_pin] getNet]
while {[set driver [$gate_net getFirstOutput]] ne "NULL"} {
  set gate_net [[[$driver getInst] findITerm A] getNet]
  set mux_branch [$driver getInst]
}
set tck_loads {}
foreach iterm [[$block findNet tck] getITerms] {
  if {[$iterm isInputSignal] && (![info exists mux_branch] || [$iterm getInst] ne $mux_branch) &&
      [$iterm getInst] ne $tck_gate} {
    lappend tck_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
# In shift the clk registers take tck through its trunk and the clk mux, so the tck tree is delayed to
# their latency in that mode, read here with test_mode held high for a moment.
set clk_pins [register_clock_pins clk]
set_case_analysis 1 [get_ports test_mode]
set register_latency [latency $clk_pins]
set_case_analysis 0 [get_ports test_mode]
puts [format "clk registers in shift: %.1f ps" $register_latency]
# all_registers -clock tck also returns the other trees' registers, which tck reaches through the
# muxes under case analysis, so the tree's registers are found by tracing their clock nets to the port.
set tck_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DLL)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" &&
         [regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  if {[$net getName] eq "tck"} {
    lappend tck_pins [get_pins [$inst getName]/CLK]
  }
}
set steps [delay_to $tck_loads $tck_pins $register_latency]
puts [format "tck tree: %d delay buffers, %.1f ps against %.1f ps for clk" $steps [latency $tck_pins] $register_latency]

# SCAN ORDER
# The chains were stitched by place before the trees existed. Each stretch between a chain's ends and
# its lockup latches keeps its flops and is stitched again leaf by leaf in tree order, so that a shift
# path stays on one leaf or crosses to a near branch, which saves the hold cells of paths between
# clock groups. The partitions take chains 0 to 31.
source $::env(FLOW_SCRIPTS)/scan.tcl
order_scan_chains scan_in scan_out 32

# A stretch must not end on the first stage of a synchronizer, whose output would then also drive a
# lockup latch or a scan port (the rule of the first stitching, scan_stitch.tcl). On build B3 the
# order by leaf ended a tck stretch on u_tap_reset.stage1 ahead of a lockup latch, and signoff's
# crossings check failed it. The stretch's last other flop moves to its end.
proc first_stage {inst} {
  regexp {(_sync|_reset)\.stage1(\\?\[|\$)} [$inst getName]
}
set moved 0
for {set chain 32} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  foreach segment [scan_chain_segments scan_in scan_out $chain] {
    lassign $segment head flops tail
    if {![first_stage [lindex $flops end]]} {
      continue
    }
    set index [expr {[llength $flops] - 1}]
    while {$index >= 0 && [first_stage [lindex $flops $index]]} {
      incr index -1
    }
    if {$index < 0} {
      error "chain $chain: a stretch of [llength $flops] flops holds only synchronizer first stages"
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    set previous $head
    foreach inst $flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous
    puts "chain $chain: [[lindex $flops end] getName] moved to the end of a stretch"
    incr moved
  }
}
puts "$moved stretches kept off a synchronizer's first stage"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_clock_latency
write_stage $::env(TOP_BUILD)/4_1_tree.odb
