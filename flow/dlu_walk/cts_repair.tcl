source $::env(FLOW_SCRIPTS)/session.tcl

# Both corners are loaded, so that setup is repaired at SS and hold at FF in one pass.
read_libraries {SS FF}
read_db $::env(WALK_BUILD)/4_1_cts.odb
apply_dont_use
set ::clock_tree_built 1
read_constraints $::env(WALK_FUNC_SDC)
set_wire_estimates
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# FUNC REPAIR
# Hold is repaired to 10 ps inside the partition, because flat timing at the top reads a block's
# hold 4 to 6 ps worse than the block alone.
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
estimate_parasitics -placement
# Hold repair may use the kit's delay cells, which the dont-use list bars with the other xp cells. One
# HB4xp67 gives about as much delay at FF as two BUFx2.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -setup_margin 10 -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# SHIFT HOLD REPAIR
source $::env(WALK_SCRIPTS)/shift_mode.tcl
enter_shift_mode
repair_timing -hold -hold_margin 10 -setup_margin 10 -verbose
estimate_parasitics -placement
report_worst_slack -min
leave_shift_mode

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage $::env(WALK_BUILD)/4_2_repair.odb
