set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIBS_SS)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS)

# DESIGN
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -port_buffer $::env(PORT_BUFFER) {*}$::env(SYNTH_ESTIMATE)

# The budgets source the sign-off helper, which lives outside the constraints folder
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# An always-enabled clock gate would be dropped without this
set gates [get_cells -hierarchical *u_icg]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# BUILD
file delete -force $out/1_synth.stages
synthesize -stages $out/1_synth.stages
write_netlist $out/1_synth.v

# REPORTS
set slvt 0
set flops 0
set cells [get_cells *]
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {[string match *_SL $master]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
set report [open $out/reports/1_synth.txt w]
puts $report [format "cells        %d" [llength $cells]]
puts $report [format "flops        %d" $flops]
puts $report [format "slvt_cells   %d" $slvt]
puts $report [format "slvt_pct     %.1f" $share]
close $report
report_results >> $out/reports/1_synth.txt
report_cell_usage > $out/reports/1_synth_cells.txt
report_estimate > $out/reports/1_synth_estimate.txt
report_checks -path_count 5 > $out/reports/1_synth_paths.txt

if {$share > $::env(SLVT_MAX_PCT)} {
  puts stderr "SLVT share $share% exceeds $::env(SLVT_MAX_PCT)%"
  exit 1
}
