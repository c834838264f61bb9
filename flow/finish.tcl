source [file join [file dirname [info script]] common.tcl]
source $flow_dir/layout.tcl
load_stage $::env(ROUTED_STAGE)
source $level_dir/route.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database is saved before extraction, which drops the router's patches
save_stage 6_final
write_verilog -remove_cells [concat $::env(TAP_CELL) $fill_cells] $build/6_final.v

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same values
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {ss tt ff} {
  write_spef $build/6_final_$corner.spef
}
read_parasitics 6_final
read_budgets
read_parasitics 6_final

# REPORTS
source $level_dir/place.tcl
set report_stage 6_final
source $flow_dir/report.tcl
report_to 6_final_clock.txt {
  report_clock_latency -scenes ss
  report_clock_latency -scenes ff
  report_clock_skew -scenes ss
  report_clock_skew -hold -scenes ff
}
