source [file join [file dirname [info script]] common.tcl]
source $flow_dir/layout.tcl
load_stage 6_3_route
source $level_dir/repair.tcl
read_budgets

# REPAIR
# What the routed layout misses on extracted wires is repaired in place: cells
# are sized or added, their nets routed again and the layout extracted again.
set markers $build/reports/6_4_eco_drc.rpt
file delete $markers
with_port_hold_times {
  repair_routed $markers
}
save_stage 6_4_eco

# A marker left by the router fails the stage, as after detailed routing
if {![file exists $markers]} {
  fail "the repair left no router report at $markers"
}
set channel [open $markers]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set summary [open $build/reports/6_4_eco.txt w]
foreach {delay scene} {max ss min ff} {
  puts $summary "worst $delay slack at $scene: [worst_slack $delay $scene] ps"
}
puts $summary "router violations $violations"
close $summary
if {$violations} {
  fail "$violations router violations, see $markers"
}
