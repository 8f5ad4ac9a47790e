source $::env(FLOW_SCRIPTS)/session.tcl

# The timing-driven placer leaves the parasitics in a state that the resizer refuses (EST-0104) in the
# same session, so repair starts afresh from the placed database.
read_libraries SS
read_liberty -corner SS $::env(TOP_WALK_LIB_SLOW)
read_db $::env(TOP_BUILD)/3_2_scan.odb
apply_dont_use
read_constraints $::env(TOP_FUNC_SDC)
set_wire_estimates
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ELECTRICAL REPAIR
# test_mode and scan_en are constant in both modes, so neither buffer_ports nor repair_design would
# buffer their nets (scan_en reaches every flop). They are freed for this step and held again after it.
set test_inputs [get_ports {test_mode scan_en}]
unset_case_analysis $test_inputs
repair_design
set_case_analysis 0 $test_inputs

# CLOCK TRUNKS
# The clk and aclk wires run from their ports at the die's edges to the test clock muxes at its centre,
# about 175 um. repair_design leaves clock nets alone, and in shift these wires are data under the slew
# limit, so each becomes a trunk of buffers, BUFx16f no more than 90 um apart, which keeps the trunk
# to two stages. The tck trunk follows the tree, since the tree builder would take a chain on the tck
# port's net for the whole tree and build none for the registers there.
source $::env(TOP_SCRIPTS)/trunk.tcl
set block [ord::get_db_block]
foreach port {clk aclk} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] pins, expected its test clock mux alone"
  }
  clock_trunk $port [lindex $loads 0] $port 90.0 BUFx16f_ASAP7_75t_L
}

# SETUP REPAIR
# The 38 ps uncertainty is in the constraints already. Another 10 ps are kept in hand for the wires that
# routing adds to the placement estimates.
repair_timing -setup -setup_margin 10 -repair_tns 100
# Buffer removal in timing repair can leave a long port wire over the slew limit, so slew and
# capacitance are repaired once more.
repair_design
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_stage $::env(TOP_BUILD)/3_3_repair.odb

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
# Cells added by repair join the supply nets by the floorplan's global connection rules.
global_connect
source $::env(TOP_SCRIPTS)/supplies.tcl
estimate_parasitics -placement
write_stage $::env(TOP_BUILD)/3_place.odb

# REPORTS
set report_dir $::env(TOP_BUILD)/reports
file mkdir $report_dir
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/3_place_setup.txt
report_checks -path_delay max -group_path_count 1 -format end > $report_dir/3_place_groups.txt
report_design_area
