source [file join [file dirname [info script]] common.tcl]
source $flow_dir/layout.tcl
load_stage 6_2_groute
estimate_parasitics -global_routing
read_budgets
estimate_parasitics -global_routing

# ROUTE
set markers $build/reports/6_3_route_drc.rpt
detailed_route -output_drc $markers -verbose 1
save_stage 6_3_route

# A marker left by the router fails the stage, after the layout is saved for a look
set channel [open $markers]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set summary [open $build/reports/6_3_route.txt w]
puts $summary "router violations $violations"
close $summary
if {$violations} {
  fail "$violations router violations, see $markers"
}
