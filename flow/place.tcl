source [file join [file dirname [info script]] common.tcl]
load_stage 4_gplace
source $level_dir/place.tcl

# DESIGN REPAIR
# scan_en is released while the design is repaired, so that its net to every
# scan flop and clock gate gets a buffer tree. Functional timing holds it low
# again afterwards, as the constraints do.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -buffer_cell $::env(PORT_BUFFER)
repair_design
set_case_analysis 0 [get_ports scan_en]

# A level that sets place_setup_margin has its setup paths repaired here, on
# the wire lengths of the placement, before legalization.
if {[info exists place_setup_margin]} {
  repair_timing -setup -setup_margin $place_setup_margin
}

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
set report_stage 5_place
source $flow_dir/report.tcl

write_verilog $build/5_place.v
save_stage 5_place
