source $::env(FLOW_SCRIPTS)/session.tcl
source $::env(WALK_SCRIPTS)/clock_procs.tcl

read_libraries SS
read_db $::env(WALK_BUILD)/3_place.odb
apply_dont_use
read_constraints $::env(WALK_FUNC_SDC)
set_wire_estimates
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]
set db [ord::get_db]

# MACRO CLOCK PINS
# The node macros are clocked ahead of the registers, so their clock pins leave the clock net here and
# are fed at a planned time below.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
      error "[$inst getName]/clk is not on the clock net"
    }
    $pin disconnect
    lappend macros $inst
  }
}

# CLOCK TREES
# Each clock gate moves to the centre of its registers, which hang on leaf buffers of at most 24
# registers each, as do the ungated registers under a root of their own. The gates hang on feeds by
# place, and one strong buffer at the centre of the feeds and the register root drives them, so that
# the branches share no wire. The clk port drives the wire to it.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  build_gated_tree $gate 24
}
set clock_net [$block findNet clk]
set regs_root [build_register_tree $clock_net 24]
set feed_places [build_feeds $clock_net $gates 8]

lappend feed_places [inst_place $regs_root]
set root_x 0.0
set root_y 0.0
foreach place $feed_places {
  set root_x [expr {$root_x + [lindex $place 0] / [llength $feed_places]}]
  set root_y [expr {$root_y + [lindex $place 1] / [llength $feed_places]}]
}
set root [new_buffer BUFx16f_ASAP7_75t_L clkbuf_root $clock_net [list $root_x $root_y]]
set root_net [[$root findITerm Y] getNet]
set root_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
    lappend root_loads $iterm
  }
}
move_pins $root_loads $root_net

# MACRO FEEDS
# Each macro gets a buffer of its own in the channel below its clock pin. The pins lie at the core's
# north edge, where the grid is thinnest, so the buffers and their delay buffers stand 8 um further
# south. The macros are clocked ahead of every register, so they hang on a trunk of their own from the
# clk port, and their long wires stay off the root.
set macro_trunk [new_buffer BUFx12f_ASAP7_75t_L clkbuf_macro_trunk $clock_net [location $root]]
set macro_net [[$macro_trunk findITerm Y] getNet]
foreach macro $macros {
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set buffer [new_buffer BUFx8_ASAP7_75t_L clkbuf_[string map {. _} [$macro getName]] $macro_net \
    [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] - 8.0}]]]
  $pin connect [[$buffer findITerm Y] getNet]
}

set ::clock_tree_built 1
read_constraints $::env(WALK_FUNC_SDC)
detailed_placement
estimate_parasitics -placement

# SLOW CLOCK PINS
# A few tree nets reach around a macro's corner into a channel, and their far sinks see slow edges.
# Every clock pin may have 60 ps of slew at any corner once routed, which this placement estimate at
# the slow corner overstates by up to a half, so the pins estimated over 50 ps of each net are split
# off: registers, clock gates and macros alike. Where a buffer drives the net and some of its pins
# are fast, a copy of it beside the slow pins takes them at the same depth of the tree. Otherwise the
# slow pins get a buffer among them.
set slow {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -quiet *u_macro/clk]] {
  if {[get_property $pin slew_max_rise] > 50.0} {
    dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set index 0
dict for {net pins} $slow {
  set x 0.0
  set y 0.0
  set iterms {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lappend iterms $iterm
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + [ord::dbu_to_microns $pin_x] / [llength $pins]}]
    set y [expr {$y + [ord::dbu_to_microns $pin_y] / [llength $pins]}]
  }
  set driver [[[lindex $iterms 0] getNet] getFirstOutput]
  set driver_inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
  set load_count 0
  foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      incr load_count
    }
  }
  if {$driver_inst ne "" && [is_buffer $driver_inst] && $load_count > [llength $iterms]} {
    set split [new_buffer [[$driver_inst getMaster] getName] clkbuf_slow_$index \
      [[$driver_inst findITerm A] getNet] [list $x $y]]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [[$split findITerm Y] getNet]
    }
    set how "a copy of [$driver_inst getName]"
  } else {
    set split [new_buffer BUFx8_ASAP7_75t_L clkbuf_slow_$index [[lindex $iterms 0] getNet] [list $x $y]]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [[$split findITerm Y] getNet]
    }
    set how "a buffer"
  }
  puts [format "%s: %d slow clock pins on clkbuf_slow_%d at (%.1f, %.1f), %s" $net [llength $pins] \
    $index $x $y $how]
  incr index
}
detailed_placement
estimate_parasitics -placement

check_placement -verbose
report_clock_latency
write_stage $::env(WALK_BUILD)/4_1_tree.odb
