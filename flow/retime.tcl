source [file join [file dirname [info script]] common.tcl]
source $flow_dir/layout.tcl

# A finished level, timed again with this tree's constraints
read_libraries
read_db $build/6_final.odb
layer_settings
read_parasitics 6_final
read_budgets
read_parasitics 6_final

source $level_dir/place.tcl
set report_stage retimed
source $flow_dir/report.tcl
