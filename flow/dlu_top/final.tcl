source $::env(FLOW_SCRIPTS)/session.tcl

read_db $::env(TOP_BUILD)/5_4_vt.odb
source $::env(TOP_SCRIPTS)/tracks_check.tcl

# FILLER
# Fillers carry only the M1 rails, so they go in after routing. Decap cells are left out, because their
# M1 shapes can break spacing to the routed wires.
set fillers {}
foreach vt $::env(FLOW_VT_LIST) {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
source $::env(TOP_SCRIPTS)/supplies.tcl

# RESULTS
write_db $::env(TOP_BUILD)/6_final.odb
write_def $::env(TOP_BUILD)/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(TOP_BUILD)/6_final.v
report_design_area
puts "wrote 6_final.odb, 6_final.def and 6_final.v"
