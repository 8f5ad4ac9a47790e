source $::env(FLOW_SCRIPTS)/session.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl

# TIMING VIEW
# write_timing_model gives the view its ports, pin loads and clock tree arcs, but its figures part from
# flat timing in five ways:
#   - a clock-to-output arc holds only the latest arrival, which the top's hold check then reads as
#     the earliest one;
#   - it times the outputs with the constraints' 10 fF still on them (OpenSTA times a port load that
#     changes after the parasitics are read as if the larger load stood), and its tables then add
#     each load's delay on top;
#   - setup and hold arcs leave out the derates on the partition's own clock and data paths, which the
#     top does not apply to a check arc;
#   - setup and hold arcs are scalars, timed at the transition of the constraints' driving cell, while
#     the top's drivers give up to 60 ps, which slows each input's first buffer by about 10 ps;
#   - the clock port has no transition, while the top drives it from a buffer.
# The model is therefore written first for its ports and loads, and every arc is then timed again in
# this session and written over it.

# Arrivals and slacks of a port in ps, keyed by min or max and rise or fall.
proc port_times {port quantity} {
  set pin [sta::get_port_pin $port]
  set times {}
  foreach side {min max} {
    foreach edge {rise fall} {
      set value [get_property $pin ${quantity}_${side}_$edge]
      if {![string is double -strict $value] || abs($value) > 1e20} {
        set value ""
      }
      dict set times $side $edge $value
    }
  }
  return $times
}

# The clock of a port.
proc port_clock {clock_port} {
  foreach candidate [all_clocks] {
    if {$clock_port in [lmap source [get_property $candidate sources] {get_full_name $source}]} {
      return $candidate
    }
  }
  error "no clock on port $clock_port"
}

# CLOCK PORT DRIVE
# The top puts a buffer of this cell beside each partition's clock pin, so the view is timed with the
# transition that it gives. Its own delay is taken out of every arc below, and the wire from the pin
# to the tree's root, about 50 um inside the partition, stays in: the cell's part is the arrival at
# the nearest load with the cell less that with an ideal driver. The part barely depends on the
# derates, which the output arcs leave out, so it is measured once, with the derates in place.
proc drive_model_clock {clock_port cell reload} {
  set ideal [drive_delays [get_ports $clock_port]]
  set_driving_cell -lib_cell $cell -pin Y [get_ports $clock_port]
  {*}$reload
  set driven [drive_delays [get_ports $clock_port]]
  set ::clock_drive {}
  foreach side {min max} {
    foreach edge {rise fall} {
      dict set ::clock_drive $side $edge [expr {[dict get $driven $side $edge] - [dict get $ideal $side $edge]}]
    }
  }
  puts "clock pin drive: $::clock_drive ps of [dict get $driven max rise] ps to the nearest load"
}

# OpenSTA puts a port's driving cell on the wire to its loads, not on the port. The delay to the
# nearest load, the driving cell's with the wire to the first buffer, is taken out of each input arc.
proc drive_delays {port} {
  set name [get_full_name $port]
  set port_arrival [port_times $port arrival]
  set delays {}
  set iterator [[sta::get_port_pin $port] connected_pin_iterator]
  while {[$iterator has_next]} {
    set load [$iterator next]
    if {[get_full_name $load] eq $name || [get_property $load direction] ne "input"} {
      continue
    }
    foreach side {min max} {
      foreach edge {rise fall} {
        set arrival [get_property $load arrival_${side}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
          continue
        }
        set delay [expr {$arrival - [dict get $port_arrival $side $edge]}]
        if {![dict exists $delays $side $edge] || $delay < [dict get $delays $side $edge]} {
          dict set delays $side $edge $delay
        }
      }
    }
  }
  $iterator finish
  if {[llength [dict keys $delays]] != 2} {
    error "port $name reaches no timed load"
  }
  return $delays
}

# SETUP AND HOLD
# Each data input is launched from a virtual clock at the clock's period with no latency, no
# uncertainty and no reconvergence credit, with the derates of the partition's constraints in place.
# The paths launched from the clock itself (the constraints' input delays) are made false for the
# search and restored after it. The first buffer's delay follows the transition that the top gives
# the pin, so each check is timed at every transition of the table. Returns {port {setup|hold
# {rise|fall {ps ...}}}}, from the clock pin's edge to the data pin's.
proc measure_input_checks {clock_port names transitions} {
  set clock [port_clock $clock_port]
  set period [get_property $clock period]
  set clock_arrival $::clock_drive

  create_clock -name view_launch -period $period
  set inputs [lmap name $names {get_ports $name}]
  set_input_delay -add_delay -clock view_launch 0 $inputs
  set_clock_uncertainty -from [get_clocks view_launch] -to $clock 0
  set_false_path -from $clock

  # The transition is set on the first pins inside, since a port with a driving cell keeps the cell's.
  set first_pins {}
  foreach port $inputs {
    set iterator [[sta::get_port_pin $port] connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
        lappend first_pins $pin
      }
    }
    $iterator finish
  }

  set checks {}
  foreach transition $transitions {
    set_assigned_transition $transition $first_pins
    foreach port $inputs {
      set name [get_full_name $port]
      set arrival [port_times $port arrival]
      set drive [drive_delays $port]
      set slack [port_times $port slack]
      set values [lmap {side edge} {min rise min fall max rise max fall} {dict get $slack $side $edge}]
      if {"" in $values} {
        error "input $name has checks in the model but is not timed on every edge: $slack"
      }
      foreach edge {rise fall} {
        set setup [expr {$period - [dict get $slack max $edge] - [dict get $arrival max $edge] -
          [dict get $drive max $edge] + [dict get $clock_arrival min rise]}]
        set hold [expr {[dict get $arrival min $edge] + [dict get $drive min $edge] -
          [dict get $slack min $edge] - [dict get $clock_arrival max rise]}]
        foreach {check margin} [list setup $setup hold $hold] {
          set margins [expr {[dict exists $checks $name $check $edge] ? [dict get $checks $name $check $edge] : {}}]
          dict set checks $name $check $edge [lappend margins $margin]
        }
      }
    }
  }

  sta::remove_delay_slew_annotations
  unset_path_exceptions -from $clock
  unset_clock_uncertainty -from [get_clocks view_launch] -to $clock
  return $checks
}

# CLOCK TO OUTPUT
# The top derates the view's delay arcs itself, so the arrivals are timed without derates, once for
# each load of the model's table. OpenSTA times a port load that changes after the parasitics are
# read as if the larger of the old and new load stood, so RELOAD reads them again after each load.
# Returns {port {max|min {rise|fall {delay slew} ...}}} in ps, each list in the order of the loads,
# and the clock port's delays under "clock".
proc measure_output_arcs {clock_port names loads reload} {
  unset_timing_derate
  set result {}
  dict set result clock $::clock_drive
  set clock_arrival [dict get $result clock]
  foreach load $loads {
    set_load $load [all_outputs]
    {*}$reload
    foreach name $names {
      set port [get_ports $name]
      set arrival [port_times $port arrival]
      set slew [port_times $port slew]
      foreach side {min max} {
        foreach edge {rise fall} {
          set time [dict get $arrival $side $edge]
          if {$time eq ""} {
            error "output $name has a clock-to-output arc in the model but no $side $edge arrival"
          }
          set points [expr {[dict exists $result $name $side $edge] ? [dict get $result $name $side $edge] : {}}]
          lappend points [list [expr {$time - [dict get $clock_arrival $side rise]}] [dict get $slew $side $edge]]
          dict set result $name $side $edge $points
        }
      }
    }
  }
  return $result
}

# LIBERTY
proc liberty_values {values} {
  return "values(\"[join [lmap value $values {format %.5f $value}] ,]\");"
}

proc output_group {indent clock_port template axis arcs side label} {
  set lines [list "${indent}timing() {" "$indent  related_pin : \"$clock_port\";" "$indent  timing_type : rising_edge;"]
  if {$label ne ""} {
    lappend lines "$indent  sdf_cond : \"$label\";"
  }
  foreach {edge delay_table slew_table} {rise cell_rise rise_transition fall cell_fall fall_transition} {
    set points [dict get $arcs $side $edge]
    foreach {table index} [list $delay_table 0 $slew_table 1] {
      lappend lines "$indent  $table\($template\) {" "$indent    $axis" \
        "$indent    [liberty_values [lmap point $points {lindex $point $index}]]" "$indent  }"
    }
  }
  lappend lines "$indent}"
  return $lines
}

proc check_group {indent clock_port type template axis margins} {
  set lines [list "${indent}timing() {" "$indent  related_pin : \"$clock_port\";" "$indent  timing_type : $type;"]
  foreach edge {rise fall} {
    lappend lines "$indent  ${edge}_constraint($template) {" "$indent    $axis" \
      "$indent    [liberty_values [dict get $margins $edge]]" "$indent  }"
  }
  lappend lines "$indent}"
  return $lines
}

proc tree_group {indent type sense delays} {
  set lines [list "${indent}timing() {" "$indent  timing_sense : $sense;" "$indent  timing_type : $type;"]
  foreach edge {rise fall} {
    lappend lines "$indent  cell_$edge\(scalar) {" "$indent    [liberty_values [dict get $delays $edge]]" "$indent  }"
  }
  lappend lines "$indent}"
  return $lines
}

# The load axis of the model's output tables, which write_timing_model takes from the output drivers,
# and the pins with clock-to-output arcs and with checks.
proc model_arcs {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set outputs {}
  set inputs {}
  foreach line [split $text \n] {
    regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
    if {[regexp {timing_type : rising_edge;} $line]} {
      lappend outputs $pin
    } elseif {[regexp {timing_type : setup_rising;} $line]} {
      lappend inputs $pin
    }
  }
  set templates [regexp -all -inline {lu_table_template\((\w+)\) \{\s*variable_1 : total_output_net_capacitance;\s*(index_1\("([^"]*)"\);)} $text]
  if {[llength $templates] != 4} {
    error "$file: expected one load template, found [expr {[llength $templates] / 4}]"
  }
  lassign $templates - name axis values
  return [list $name $axis [lmap value [split $values ,] {string trim $value}] $outputs $inputs]
}

# Writes the model again with the arcs timed above. Every pin keeps the kinds of arc that the model
# gave it, and a pin whose arcs were not timed, or timed without a model arc, stops the session.
# Outputs get a second, early clock-to-output arc, which a min analysis takes and a max analysis
# passes over. OpenSTA merges two arcs that differ in nothing else, so the early one carries an
# sdf_cond label.
proc rewrite_model {source target clock_port template axis transitions outputs checks} {
  set check_template view_check_transition
  set check_axis "index_1(\"[join [lmap value $transitions {format %.5f $value}] {, }]\");"
  set clock_arrival [dict get $outputs clock]
  set input [open $source]
  set lines [split [read $input] \n]
  close $input

  set written {}
  set depth 0
  set pin ""
  set skip 0
  set found {}
  foreach line $lines {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {$skip} {
      if {[regexp {timing_type : (\w+);} $line -> type]} {
        dict lappend found $pin $type
      }
      regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> tree_edge
      if {[info exists tree_edge] && [regexp {values\("([^"]*)"\)} $line -> value]} {
        dict set tree $pin $type $tree_edge $value
        unset tree_edge
      }
      incr depth [expr {$opens - $closes}]
      if {$depth == $skip} {
        set skip 0
      }
      continue
    }
    if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name]} {
      set pin $name
      set pin_depth $depth
      set pin_indent "$indent  "
    } elseif {$pin ne "" && [regexp {^\s*timing\(\) \{$} $line]} {
      set skip $depth
      incr depth [expr {$opens - $closes}]
      continue
    } elseif {$pin ne "" && $closes > $opens && $depth + $opens - $closes == $pin_depth} {
      set types [expr {[dict exists $found $pin] ? [lsort [dict get $found $pin]] : {}}]
      if {$types eq {rising_edge}} {
        if {![dict exists $outputs $pin]} {
          error "output $pin has a clock-to-output arc in the model but no timed arrival"
        }
        set arcs [dict get $outputs $pin]
        lappend written {*}[output_group $pin_indent $clock_port $template $axis $arcs max ""]
        lappend written {*}[output_group $pin_indent $clock_port $template $axis $arcs min early]
        dict unset outputs $pin
      } elseif {$types eq {hold_rising setup_rising}} {
        if {![dict exists $checks $pin hold] || ![dict exists $checks $pin setup]} {
          error "input $pin has checks in the model but none timed"
        }
        lappend written "${pin_indent}max_transition : [format %.5f $::input_max_transition];"
        foreach {type check} {hold_rising hold setup_rising setup} {
          lappend written {*}[check_group $pin_indent $clock_port $type $check_template $check_axis \
            [dict get $checks $pin $check]]
        }
        dict unset checks $pin
      } elseif {$types eq {max_clock_tree_path min_clock_tree_path} && $pin eq $clock_port} {
        # The tree's latency counts from the clock pin, without the buffer that drives it here.
        foreach {type side} {min_clock_tree_path min max_clock_tree_path max} {
          set delays {}
          foreach edge {rise fall} {
            dict set delays $edge [list [expr {[dict get $tree $pin $type $edge] - [dict get $clock_arrival $side $edge]}]]
          }
          lappend written {*}[tree_group $pin_indent $type positive_unate $delays]
        }
      } elseif {$types ne {}} {
        error "pin $pin has model arcs of a kind not rewritten here: $types"
      }
      set pin ""
    }
    incr depth [expr {$opens - $closes}]
    lappend written $line
    if {[regexp "^\\s*lu_table_template\\($template\\)" $line]} {
      set in_template 1
    } elseif {[info exists in_template] && [string trim $line] eq "\}"} {
      lappend written "  lu_table_template($check_template) {" "    variable_1 : constrained_pin_transition;" \
        "    $check_axis" "  }"
      unset in_template
    }
  }

  dict unset outputs clock
  foreach {kind left} [list output $outputs input $checks] {
    if {[dict size $left]} {
      error "timed ${kind}s without a model arc: [lrange [dict keys $left] 0 9]"
    }
  }
  set output [open $target w]
  puts -nonewline $output [join $written \n]
  close $output
}

# One call for the whole view: the model is written to PARTIAL, timed and written over to TARGET.
# RELOAD reads the session's parasitics again.
proc write_block_view {library clock_port drive_cell transitions partial target reload} {
  {*}$reload
  drive_model_clock $clock_port $drive_cell $reload
  write_timing_model -library_name $library $partial
  lassign [model_arcs $partial] template axis loads output_names input_names
  set checks [measure_input_checks $clock_port $input_names $transitions]
  set outputs [measure_output_arcs $clock_port $output_names $loads $reload]
  rewrite_model $partial $target $clock_port $template $axis $transitions $outputs $checks
  file delete $partial
  puts "timing view $target: [dict size $checks] inputs with checks, [expr {[dict size $outputs] - 1}] ports timed to outputs"
}

# INPUT TRANSITION LIMIT
# Each data input with checks gets a max_transition, so that the top's repair keeps its drivers inside
# the part of the check tables where the first cell's delay is nearly linear in the transition. The
# top's data drivers give at most about 60 ps at SS, but the reset, one OAI21x1 that synthesis shares
# between the four partitions, gave 109 ps (fall) and 211 ps (rise, beyond the table's 160 ps) on
# build B2's top. There the hold arc of rst_n falls by 29 ps between 80 and 160 ps, and the
# top read its hold 6.7 ps apart from flat timing. The limit holds at every corner.
set ::input_max_transition 80.0

# SESSION
# One corner a session, so that each view gets its own corner's clock-to-output.
set corner $::env(ABSTRACT_CORNER)
read_libraries $corner
read_db $::env(ABSTRACT_DB)
set ::timing_model_view 1
set ::clock_tree_built 1
read_constraints $::env(WALK_FUNC_SDC)
set_wire_estimates
set views [expr {[info exists ::env(ABSTRACT_OUT)] ? $::env(ABSTRACT_OUT) : $::env(WALK_BUILD)}]
file mkdir $views

# PARASITICS
# The final database is extracted. The one from the clock tree stage, whose views let the top start
# its own tree early, is estimated from placement. The hand-off views keep the extracted SPEF.
if {$::env(ABSTRACT_PARASITICS) eq "extraction"} {
  set spef $views/dlu_walk_$corner.spef.partial
  extract_routed_parasitics $spef $corner
  set reload [list read_spef -corner $corner $spef]
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set reload [list estimate_parasitics -placement]
}
report_clock_latency -digits 1

# VIEWS
# Each view is written under a temporary name and moved in place, so that a reader never sees part
# of a file.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/dlu_walk.lef.partial
  file rename -force $views/dlu_walk.lef.partial $views/dlu_walk.lef
  puts "wrote $views/dlu_walk.lef"
}
write_block_view dlu_walk_$corner clk BUFx12_ASAP7_75t_L {5 10 20 40 80 160} $views/dlu_walk_$corner.lib.model \
  $views/dlu_walk_$corner.lib.partial $reload
file rename -force $views/dlu_walk_$corner.lib.partial $views/dlu_walk_$corner.lib
puts "wrote $views/dlu_walk_$corner.lib"
if {[info exists spef]} {
  if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF)} {
    file rename -force $spef $views/dlu_walk_$corner.spef
    puts "wrote $views/dlu_walk_$corner.spef"
  } else {
    file delete $spef
  }
}
