source $::env(FLOW_SCRIPTS)/session.tcl

read_libraries {SS FF}
read_db $::env(WALK_BUILD)/5_1_balance.odb
apply_dont_use
set ::clock_tree_built 1
read_constraints $::env(WALK_FUNC_SDC)
source $::env(WALK_SCRIPTS)/shift_mode.tcl
set_wire_estimates
set_wire_rc -clock -layer M5

# ROUTING LAYERS
# Signals and the tree stay at M6 and below, because M7 and up belong to the top.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $::env(WALK_BUILD)/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# INCREMENTAL REPAIR
# The routed partition's extracted slews on the scan enable nets came out up to 14% over this
# estimate, and up to 3% over the Liberty limit of 320 ps. The repair works to 250 ps here, a limit
# that this session alone sets. Case analysis holds scan_en constant, and the resizer leaves constant
# nets alone, so the enable is freed for the electrical repair only.
set_max_transition 250 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(WALK_BUILD)/reports/5_1_congestion_design.rpt
estimate_parasitics -global_routing

# On release 1.0's partition, extraction moved the FF hold slack of the endpoints within 40 ps of this
# estimate by -6.9 ps at the first percentile and -13.1 ps at worst, so hold is repaired to 10 ps here
# and the routed stage mends the few paths beyond it.
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -setup_margin 5
enter_shift_mode
repair_timing -hold -hold_margin 10 -setup_margin 5
leave_shift_mode
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(WALK_BUILD)/reports/5_1_congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ANTENNAS
# The technology LEF has no antenna rules, so the check is run for the record and nothing is
# repaired.
check_antennas

write_stage $::env(WALK_BUILD)/5_1_grt.odb
