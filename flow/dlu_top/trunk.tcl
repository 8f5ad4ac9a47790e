# A clock trunk is a chain of buffers (BUFx12 unless given) from a buffer beside the port to one beside
# the load pin, no stage longer than the given length (50 um unless given). The buffers go in from the
# load back to the port, each ahead of the input pin of the one before, so the port's other loads stay
# where they are.
proc clock_trunk {port load {name ""} {stage_length 50.0} {master BUFx12_ASAP7_75t_L}} {
  if {$name eq ""} {
    set name $port
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$load getAvgXY] found load_x load_y
  set pin_box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  set length [expr {abs($load_x - $port_x) + abs($load_y - $port_y)}]
  set offset [expr {3.0 * $dbu}]
  set stages [expr {max(2, int(ceil(($length - $offset) / ($stage_length * $dbu))))}]
  set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set share [expr {($offset + $stage * ($length - $offset) / $stages) / $length}]
    set x [expr {($port_x + $share * ($load_x - $port_x)) / $dbu}]
    set y [expr {($port_y + $share * ($load_y - $port_y)) / $dbu}]
    insert_buffer -buffer_cell $master -load_pins $pin -location [list $x $y] \
      -buffer_name ${name}_trunk_$stage -net_name ${name}_trunk_net_$stage
    set buffer [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set pin [get_pins "[[$buffer getInst] getName]/A"]
  }
  puts [format "%s trunk: %d %s over %.1f um" $name $stages $master [expr {$length / $dbu}]]
}
