# SCAN FLOP SWAP
# Every flop becomes the scan flop of its clock edge, drive and Vt, with SE on the enable net. The kit's
# scan flops have QN only, so a flop with Q gets an inverter after QN. SI is looped back to the flop's
# own QN until the chains are stitched, which keeps placement free of a tie net to thousands of pins.
proc replace_scan_flops {enable_name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $enable_name]
  if {$enable eq "NULL"} {
    error "scan enable net $enable_name not found"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match SDF* $name] || [string match ICG* $name] || ![$master isSequential]} {
      continue
    }
    if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(L|R|SL)$} $name -> edge inverted size vt]} {
      error "[$inst getName] ($name) has no scan equivalent"
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no SDF${edge}x${size}_ASAP7_75t_$vt for [$inst getName]"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set connections [[$iterm getMTerm] getName] $net
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]

    foreach pin {CLK D} {
      [$scan_inst findITerm $pin] connect [dict get $connections $pin]
    }
    [$scan_inst findITerm SE] connect $enable
    if {$inverted eq "N"} {
      if {[dict exists $connections QN]} {
        set output [dict get $connections QN]
      } else {
        set output [odb::dbNet_create $block ${inst_name}_qn]
      }
      [$scan_inst findITerm QN] connect $output
    } else {
      set output [odb::dbNet_create $block ${inst_name}_qn]
      [$scan_inst findITerm QN] connect $output
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${inst_name}_q]
      [$inverter findITerm A] connect $output
      if {[dict exists $connections Q]} {
        [$inverter findITerm Y] connect [dict get $connections Q]
      }
    }
    [$scan_inst findITerm SI] connect $output
    incr swapped
  }
  puts "replaced $swapped flops with scan flops"
  return $swapped
}

# SCAN STITCH
# Flops are cut into one band of rows for each chain, with equal counts. A chain enters its band at
# the port side, runs away from it through the lower half of the band and back through the upper
# half, so scan_in and scan_out of a chain end near the same edge. The chain order follows the bands
# from south to north. By default every scan flop is stitched onto every scan_in port; a caller with
# several clock trees passes the flops of one tree and the chain numbers that it owns.
proc stitch_scan_chains {in_prefix out_prefix {port_side east} {instances {}} {numbers {}}} {
  set block [ord::get_db_block]
  if {![llength $instances]} {
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend instances $inst
      }
    }
  }
  set flops {}
  foreach inst $instances {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  if {![llength $numbers]} {
    for {set chain 0} {[$block findBTerm "${in_prefix}\[$chain\]"] ne "NULL"} {incr chain} {
      lappend numbers $chain
    }
  }
  set chains [llength $numbers]
  if {$chains == 0 || [llength $flops] < 2 * $chains} {
    error "cannot stitch [llength $flops] flops into $chains chains"
  }

  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set lengths {}
  for {set band 0} {$band < $chains} {incr band} {
    set chain [lindex $numbers $band]
    set first [expr {$band * $count / $chains}]
    set last [expr {($band + 1) * $count / $chains - 1}]
    set members [lrange $flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set outward [expr {$port_side eq "east" ? "-decreasing" : "-increasing"}]
    set inward [expr {$port_side eq "east" ? "-increasing" : "-decreasing"}]
    set order [concat \
      [lsort -integer -index 1 $outward [lrange $members 0 [expr {$middle - 1}]]] \
      [lsort -integer -index 1 $inward [lrange $members $middle end]]]

    set scan_in [$block findBTerm "${in_prefix}\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${in_prefix}\[$chain\]"]
      $scan_in connect $previous
    }
    foreach item $order {
      set inst [lindex $item 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_output_port [$block findBTerm "${out_prefix}\[$chain\]"] $previous
    lappend lengths [llength $order]
  }
  puts "stitched $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  return $lengths
}

# The scan outputs are tied low in the RTL. The port moves from its tie net to the last flop's output,
# and a tie cell left without loads is removed. A tie net that keeps other loads and still bears the
# port's name is renamed, because a netlist written from the database would otherwise join the two.
proc connect_output_port {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL"} {
    return
  }
  if {[$old getName] eq [$bterm getName]} {
    $old rename "[string map {[ _ ] {}} [$bterm getName]]_tie"
  }
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1 &&
        [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# SCAN ORDER BY CLOCK
# Each chain keeps its flops and its ends. Its flops are taken leaf by leaf in the clock tree's own
# order, so that neighbouring leaves share as much of the tree as they can, and each leaf's flops by
# nearest neighbour. A shift path then stays on one leaf or crosses to a near branch, whose common
# path takes most of the on-chip variation's pessimism off its hold check. Call it once the tree is
# built.
proc clock_tree_path {net} {
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set path [linsert $path 0 [$inst getName]]
    set input ""
    foreach name {A CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set net $input
  }
  return [join $path /]
}

# A chain is traced from its scan_in port through each flop's SI and QN to its scan_out port. A lockup
# latch ends one stretch and starts the next, and buffers may stand ahead of a stretch's first flop and
# after the chain's last. Returns the stretches, each as the net that feeds its first SI, its flops and the pin or
# port that takes its last QN.
proc scan_chain_segments {in_prefix out_prefix chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "${in_prefix}\[$chain\]"] getNet]
  set segments {}
  set head ""
  set flops {}
  while {1} {
    set next ""
    set latch ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        set next $inst
      } elseif {[string match BUF* $master] && $head eq ""} {
        set next $inst
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        set latch $iterm
      }
    }
    if {$next ne "" && [string match BUF* [[$next getMaster] getName]]} {
      set net [[$next findITerm Y] getNet]
    } elseif {$next ne ""} {
      if {$head eq ""} {
        set head $net
      }
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    } elseif {$latch ne "" && [llength $flops]} {
      lappend segments [list $head $flops $latch]
      set head ""
      set flops {}
      set net [[[$latch getInst] findITerm Q] getNet]
    } else {
      break
    }
  }

  set port [$block findBTerm "${out_prefix}\[$chain\]"]
  set tail {}
  foreach bterm [$net getBTerms] {
    if {$bterm eq $port} {
      lappend tail $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [buffers_reach $iterm $port]} {
      lappend tail $iterm
    }
  }
  if {[llength $tail] != 1 || ![llength $flops]} {
    error "chain $chain: [llength $flops] flops traced after [llength $segments] latches, but its last net does not reach ${out_prefix}\[$chain\]"
  }
  lappend segments [list $head $flops [lindex $tail 0]]
  return $segments
}

# Whether a buffer input pin reaches the port through buffers alone, as port and repair buffers stand.
proc buffers_reach {iterm port} {
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {[lsearch [$net getBTerms] $port] >= 0} {
    return 1
  }
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && [buffers_reach $load $port]} {
      return 1
    }
  }
  return 0
}

# Chains from FIRST on are ordered by clock leaf in tree order, each stretch between latches alone.
proc order_scan_chains {in_prefix out_prefix {first 0}} {
  set block [ord::get_db_block]
  set count 0
  for {set chain $first} {[$block findBTerm "${in_prefix}\[$chain\]"] ne "NULL"} {incr chain} {
    foreach segment [scan_chain_segments $in_prefix $out_prefix $chain] {
      order_scan_segment {*}$segment
    }
    incr count
  }
  puts "ordered $count chains by clock tree leaf"
}

# One stretch of a chain, from the net that feeds its first SI to the pin or port that takes its last
# QN, is stitched again leaf by leaf in tree order, each leaf's flops from the nearest onward.
proc order_scan_segment {head flops tail} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {leaf members} $leaves {
    lappend ranked [list $leaf [clock_tree_path [[[lindex $members 0] findITerm CLK] getNet]]]
  }
  set ranked [lsort -index 1 $ranked]

  set order {}
  lassign [[[lindex $flops 0] findITerm SI] getAvgXY] found x y
  foreach item $ranked {
    set left [dict get $leaves [lindex $item 0]]
    while {[llength $left]} {
      set best ""
      set nearest 0
      for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [[lindex $left $index] getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      set inst [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      lassign [$inst getLocation] x y
      lappend order $inst
    }
  }

  set previous $head
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  if {[llength $order] != [llength $flops]} {
    error "[llength $order] flops ordered of [llength $flops]"
  }
}
