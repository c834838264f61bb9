source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)
set top $::env(TOP)
set source $::env(VIEW_SOURCE)
set views $build/$::env(VIEW_DIR)
file mkdir $views

# ONE CORNER
# Each corner's view is written in a session of its own. With both corners
# loaded, the fast view took the slow corner's clock-to-output.
define_corners $corner
foreach file $::env(LIBS_[string toupper $corner]) {
  read_liberty -corner $corner $file
}
read_db $build/$source.odb

# CONSTRAINTS
# The driving cells stay out, because the model would count the clock port's
# driver into every arc, and the parent drives the pins itself. scan_en is
# left free, so the view has the scan arcs for the parent's shift mode.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
# A placed source has no clock tree yet, so its view has ideal clocks
set routed [expr {$source eq "6_final"}]
set ::clock_tree_built $routed
read_constraints $::env(SDC_FUNC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
if {$corner eq "ss"} {
  write_sdc $views/$top.sdc
}
unset_case_analysis [get_ports scan_en]
layer_settings
if {$routed} {
  read_spef -corner $corner $build/6_final_$corner.spef
} else {
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -corner $corner -library_name ${top}_$corner $views/${top}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
