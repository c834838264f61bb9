source [file join [file dirname [info script]] common.tcl]
# Each mode's constraints as timed on the finished layout, written out whole
# so that integration needs none of the project's SDC files or helpers
set out $::env(HANDOFF_DIR)
file mkdir $out
read_libraries
read_db $build/6_final.odb
set ::clock_tree_built 1
foreach mode {func shift} {
  read_constraints $::env(SDC_[string toupper $mode])
  set_propagated_clock [all_clocks]
  write_sdc $out/$::env(TOP)_$mode.sdc
}
