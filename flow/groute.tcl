source [file join [file dirname [info script]] common.tcl]
source $flow_dir/layout.tcl
load_stage 6_1_cts
source $level_dir/cts.tcl
source $level_dir/repair.tcl
source $level_dir/route.tcl
set_wire_rc -clock -layer $clock_wire_layer

# ROUTE
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $layer_adjustment
route_globally -verbose -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
read_budgets
estimate_parasitics -global_routing

# REPAIR
global_route -start_incremental
repair_stage
detailed_placement
route_globally -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

# REPORTS
source $level_dir/place.tcl
set report_stage 6_2_groute
source $flow_dir/report.tcl
puts [format "SLVT share %.1f%%" [check_slvt]]
save_stage 6_2_groute

# Detailed routing starts only once timing is nearly met
foreach {delay scene} {max ss min ff} {
  set slack [worst_slack $delay $scene]
  if {$slack < $route_slack_floor} {
    fail "worst $delay slack at $scene is $slack ps, under $route_slack_floor ps"
  }
}
