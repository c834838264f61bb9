source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan

source $level_dir/grid.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
