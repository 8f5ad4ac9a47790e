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

# CONSTRAINTS
# The port budgets count from the register whose clock arrival is nearest the mean, which the SDC picks
# as it is read. Read before extraction, it picked another register than signoff did, and scan_in[37]
# read +41 ps of hold here against signoff's -11.7 ps on the same layout; so the constraints are read on
# the extracted layout, as in signoff.
set ::clock_tree_built 1
read_constraints $::env(TOP_SHIFT_SDC)

# GATED REGISTERS
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so with scan_en held high every
# register behind a clock gate goes untimed here, while signoff times it: the first routed top missed
# hold there by 11.7 ps (scan_in[37] into partition 0's command register) where this session found no
# path at all. The case analysis therefore moves from the scan_en port to the scan flops' SE pins.
set scan_enables {}
foreach register [all_registers -edge_triggered] {
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin lib_pin_name] eq "SE" && [get_property $register ref_name] ne "" &&
        [string match SDF* [get_property $register ref_name]]} {
      lappend scan_enables $pin
    }
  }
}
if {![llength $scan_enables]} {
  error "no scan flop SE pin found"
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 $scan_enables
# The tester holds scan_en high through shift, so its own paths to the clock gates are no shift paths,
# and neither are the gates' enables, which their SE overrides.
set_false_path -from [get_ports scan_en]
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
puts "case analysis on [llength $scan_enables] scan flop SE pins in place of scan_en"
report_worst_slack -max
report_worst_slack -min

# REPAIR
# The register paths keep 15 ps of hold: the functional ECO that follows routes every net again, and
# the threshold-voltage stage swaps cells after it, and neither times shift. On build B2, with 5 ps
# kept here, u_bist.status_fail[12] to u_tap.u_status_sync.stage1[14] read +1.9 ps at signoff's FF
# corner; on build B3, with 10 ps, u_bist.status_fail[15] to u_tap.u_status_sync.stage1[17] read
# +5.8 ps at FF and +1.4 ps at SS. The own aim is 5 ps at FF. The scan ports' budgets count from the
# mean arrival of every register on tck, while a chain's first flop can be clocked up to 90 ps later,
# and the ECO's new routes move these long paths by a few ps, so the port paths then keep 30 ps; the
# 10 ns period leaves them room. The false path exists in this session only and keeps the register
# paths out of the second pass. Hold repair may use the kit's delay cells, which the dont-use list
# bars with the other xp cells.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 15 -setup_margin 20 -max_buffer_percent 10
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
