source [file join [file dirname [info script]] common.tcl]
source $flow_dir/layout.tcl
load_stage 5_place
source $level_dir/cts.tcl
source $level_dir/repair.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# TREE
# A level may set the clock net up before the tree and finish it after
if {[info procs before_clock_tree] ne ""} {
  before_clock_tree
}
set cluster_options {}
if {[info exists clock_cluster_size]} {
  set cluster_options [list -sink_clustering_size $clock_cluster_size]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root {*}$cluster_options \
  {*}[pnr_options clock_tree_synthesis]
estimate_parasitics -placement
if {[info procs after_clock_tree] ne ""} {
  after_clock_tree
}
read_budgets
estimate_parasitics -placement

# SCAN ORDER
source $level_dir/place.tcl
source $flow_dir/scan_order.tcl
estimate_parasitics -placement

# REPAIR
repair_stage
if {[info exists clock_buffer_padding]} {
  set_placement_padding -masters [get_lib_cells $clock_buffers] -left $clock_buffer_padding -right $clock_buffer_padding
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
source $level_dir/place.tcl
set report_stage 6_1_cts
source $flow_dir/report.tcl
report_to 6_1_cts_clock.txt {
  report_clock_latency -scenes ss
  report_clock_latency -scenes ff
  report_clock_skew -scenes ss
  report_clock_skew -hold -scenes ff
}
puts [format "SLVT share %.1f%%" [check_slvt]]

save_stage 6_1_cts
