source [file join [file dirname [info script]] common.tcl]
load_stage 3_pdn
source $level_dir/place.tcl
set block [ord::get_db_block]

global_placement -timing_driven -routability_driven -density $place_density

# SPARE CELLS
source $flow_dir/spares.tcl

# The pass after the stitch is not timing-driven, because a timing-driven pass
# undid part of the stitch.
source $flow_dir/scan_stitch.tcl
global_placement -incremental -routability_driven -density $place_density

write_verilog $build/4_gplace.v
save_stage 4_gplace

# The equivalence check compares the function, which has no scan outputs and
# no taps.
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells [list $::env(TAP_CELL)] $build/4_gplace_func.v
