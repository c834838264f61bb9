set step $::env(GLITCH_STEP)
set netlist $::env(GLITCH_NETLIST)
set spef $::env(GLITCH_SPEF)

proc fail {message} {
  puts stderr "CHECK-ERROR: $message"
  exit 1
}

foreach file [list $netlist $spef] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# TYPICAL CORNER
foreach file $::env(LIBS_TT) {
  read_liberty $file
}
read_verilog $netlist
link_design lrf_tile

# Delays come from the Liberty tables alone, as at sign-off
source $::env(PNR_HOOKS)
table_delays 1

# The derates of the SDC are for sign-off margins, not for a simulation at
# the typical corner, so they are taken off again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $spef

# SDF
if {$step eq "sdf"} {
  write_sdf {*}[pnr_options write_sdf] -divider . -include_typ $::env(GLITCH_SDF)
  exit 0
}

# POWER
if {![file exists $::env(GLITCH_SAIF)]} {
  fail "missing $::env(GLITCH_SAIF)"
}
read_saif -scope lrf_tile_tb/dut $::env(GLITCH_SAIF)
report_activity_annotation > $::env(GLITCH_REPORT).annotation
report_power
report_power -instances [get_cells *] -digits 6 > $::env(GLITCH_REPORT)
