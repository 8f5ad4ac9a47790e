# PIN PLACES
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc pins_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_place $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  list $x $y
}

# CLUSTERS
# Sinks are cut across the longer side of their box, in proportion to the number of clusters that each
# side will hold, until no part holds more than the limit or spans more than 40 um (width plus
# height). Clusters are then compact and of about equal size.
proc cluster_pins {iterms limit {span 40.0}} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set places {}
  foreach iterm $iterms {
    lappend places [concat [list $iterm] [pin_place $iterm]]
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [expr {max(([llength $iterms] + $limit - 1) / $limit, $width + $height > $span ? 2 : 1)}]
  if {$count <= 1} {
    return [list $iterms]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $places]
  set cut [expr {round(double([llength $sorted]) * ($count / 2) / $count)}]
  concat [cluster_pins [lmap place [lrange $sorted 0 [expr {$cut - 1}]] {lindex $place 0}] $limit $span] \
    [cluster_pins [lmap place [lrange $sorted $cut end] {lindex $place 0}] $limit $span]
}

# SUPPLY STRAPS
# A strong clock buffer draws more current than any other cell, and a BUFx16f that stood 5.4 um along
# the rails from the nearest VSS strap gave the partition's worst IR drop (0.58% against 0.4%, build
# B1). Each clock buffer is therefore centred on the nearest vertical VSS strap of the core grid on
# M5, whose VDD partner stands beside it. Straps over the macros belong to the macro grid, and no
# row reaches them.
proc core_straps {} {
  global core_strap_boxes
  if {[info exists core_strap_boxes]} {
    return $core_strap_boxes
  }
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set core_strap_boxes {}
  foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set over_macro 0
      foreach macro $macros {
        if {$x >= [$macro xMin] && $x <= [$macro xMax] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
          set over_macro 1
        }
      }
      if {!$over_macro} {
        lappend core_strap_boxes [list $x [$box yMin] [$box yMax]]
      }
    }
  }
  return $core_strap_boxes
}

proc on_strap {master x y} {
  set y_dbu [ord::microns_to_dbu $y]
  set x_dbu [ord::microns_to_dbu $x]
  set best ""
  foreach strap [core_straps] {
    lassign $strap strap_x bottom top
    if {$y_dbu >= $bottom && $y_dbu <= $top && ($best eq "" || abs($strap_x - $x_dbu) < abs($best - $x_dbu))} {
      set best $strap_x
    }
  }
  if {$best eq ""} {
    return $x
  }
  ord::dbu_to_microns [expr {$best - [$master getWidth] / 2}]
}

# TREE EDITS
proc place_clock_buffer {master_name name input location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lassign $location x y
  $buffer setLocation [ord::microns_to_dbu [on_strap $master $x $y]] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Each cluster of sinks gets a leaf buffer at its centre, driven from NET. Returns the leaves' A pins.
proc build_leaves {net sinks limit master prefix} {
  set inputs {}
  set index 0
  foreach cluster [cluster_pins $sinks $limit] {
    set leaf [place_clock_buffer $master ${prefix}_$index $net [pins_centre $cluster]]
    move_pins $cluster [[$leaf findITerm Y] getNet]
    lappend inputs [$leaf findITerm A]
    incr index
  }
  return $inputs
}

# Loads over the limit are grouped the same way under drivers of their own, level by level, until NET
# drives no more than the limit. Returns the number of levels added.
proc build_drivers {net loads limit master prefix} {
  set levels 0
  while {[llength $loads] > $limit} {
    set drivers {}
    set index 0
    foreach cluster [cluster_pins $loads $limit 1e9] {
      set driver [place_clock_buffer $master ${prefix}_${levels}_$index $net [pins_centre $cluster]]
      move_pins $cluster [[$driver findITerm Y] getNet]
      lappend drivers [$driver findITerm A]
      incr index
    }
    set loads $drivers
    incr levels
  }
  return $levels
}

# GATED TREES
# A gate's registers hang on leaves, and a gate with more than two leaves drives them through one
# strong buffer beside it, since a gate's own output is slow to drive a spread load. The gate, sized to
# ICGx2, moves to the leaves' centre.
proc build_gated_tree {gate leaf_limit} {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    error "[$gate getName] clocks no register"
  }
  $gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
  set name [string map {\\ "" . _ [ _ ] _} [$gate getName]]
  set leaves [build_leaves $gated_net $sinks $leaf_limit BUFx12f_ASAP7_75t_L clkbuf_leaf_$name]
  set centre [pins_centre $leaves]
  if {[llength $leaves] > 2} {
    set driver [place_clock_buffer BUFx16f_ASAP7_75t_L clkbuf_drive_$name $gated_net $centre]
    move_pins $leaves [[$driver findITerm Y] getNet]
    build_drivers [[$driver findITerm Y] getNet] $leaves 10 BUFx16f_ASAP7_75t_L clkbuf_drive_$name
  }
  $gate setLocation [ord::microns_to_dbu [lindex $centre 0]] [ord::microns_to_dbu [lindex $centre 1]]
}

# Registers on the clock net itself hang on leaves the same way, under one root of their own, so that
# the group has one pin to delay. Returns the root.
proc build_register_tree {net leaf_limit} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  set leaves [build_leaves $net $sinks $leaf_limit BUFx12f_ASAP7_75t_L clkbuf_leaf_regs]
  set root [place_clock_buffer BUFx16f_ASAP7_75t_L clkbuf_regs_root $net [pins_centre $leaves]]
  move_pins $leaves [[$root findITerm Y] getNet]
  set levels [build_drivers [[$root findITerm Y] getNet] $leaves 8 BUFx16f_ASAP7_75t_L clkbuf_regs_drive]
  puts "[llength $sinks] ungated registers on [llength $leaves] leaves, $levels driver levels"
  return $root
}

# GATE FEEDS
# The gates are grouped by place, and each group gets a feed buffer at its centre on NET. Each gate
# hangs on its group's feed, so that every gate is clocked early and can be delayed to its own time.
# Returns the feeds' centres.
proc build_feeds {net gates group_count} {
  set centres {}
  for {set group 0} {$group < $group_count} {incr group} {
    lappend centres [inst_place [lindex $gates [expr {$group * [llength $gates] / $group_count}]]]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set members [lrepeat $group_count {}]
    foreach gate $gates {
      lassign [inst_place $gate] x y
      set nearest 0
      set best ""
      for {set group 0} {$group < $group_count} {incr group} {
        lassign [lindex $centres $group] centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $group
        }
      }
      lset members $nearest [concat [lindex $members $nearest] [list $gate]]
    }
    for {set group 0} {$group < $group_count} {incr group} {
      if {[llength [lindex $members $group]]} {
        lset centres $group [insts_centre [lindex $members $group]]
      }
    }
  }
  set places {}
  for {set group 0} {$group < $group_count} {incr group} {
    set group_gates [lindex $members $group]
    if {![llength $group_gates]} {
      continue
    }
    set feed [place_clock_buffer BUFx12f_ASAP7_75t_L clkbuf_gate_feed_$group $net [lindex $centres $group]]
    move_pins [lmap gate $group_gates {$gate findITerm CLK}] [[$feed findITerm Y] getNet]
    lappend places [lindex $centres $group]
    puts [format "gate group %d: %d gates around (%.1f, %.1f)" $group [llength $group_gates] {*}[lindex $centres $group]]
  }
  return $places
}

proc inst_place {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc insts_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [inst_place $inst] inst_x inst_y
    set x [expr {$x + $inst_x / [llength $insts]}]
    set y [expr {$y + $inst_y / [llength $insts]}]
  }
  list $x $y
}
