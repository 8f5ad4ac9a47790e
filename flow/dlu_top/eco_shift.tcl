source $::env(FLOW_SCRIPTS)/session.tcl

# SHIFT HOLD ON THE ROUTED DATABASE
# The shift constraints are read on the routed database with its own extraction, and its hold is
# repaired before the functional ECO, which routes every net again. The first routed top missed shift
# hold by 10 ps on scan_in[37] at partition[0]'s channel, which the placement-time pass had covered
# with 60 ps: global routing's electrical repair rebuffers the long scan_in nets and takes their delay
# cells out, and shift cannot be repaired in the functional sessions of that stage.
read_libraries {SS FF}
read_liberty -corner SS $::env(TOP_WALK_LIB_SLOW)
read_liberty -corner FF $::env(TOP_WALK_LIB_FAST)
read_db $::env(TOP_BUILD)/5_2_route.odb
apply_dont_use
set ::clock_tree_built 1
read_constraints $::env(TOP_SHIFT_SDC)
set_wire_estimates
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(TOP_SCRIPTS)/tracks_check.tcl

# EXTRACTION
# The SPEF is read for each corner, since one read for both left the fast corner's hold a few ps off.
set spef $::env(TOP_BUILD)/5_3_shift.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef -corner SS $spef
read_spef -corner FF $spef
report_worst_slack -max
report_worst_slack -min

# REPAIR
# The chains keep 5 ps of hold, as in the tree stage. The scan ports' budgets count from the mean
# arrival of every register on tck, while a chain's first flop can be clocked up to 90 ps later, and the
# ECO's new routes move these long paths by a few ps, so the port paths then keep 30 ps; the 10 ns
# period leaves them room. The false path exists in this session only and keeps the register paths out
# of the second pass. Hold repair may use the kit's delay cells, which the dont-use list bars with the
# other xp cells.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -setup_margin 20 -max_buffer_percent 10
set_false_path -hold -from [all_registers]
repair_timing -hold -hold_margin 30 -setup_margin 20 -max_buffer_percent 10
report_worst_slack -min

# The new cells are placed here and routed by the ECO.
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
source $::env(TOP_SCRIPTS)/supplies.tcl
write_stage $::env(TOP_BUILD)/5_3_shift.odb
