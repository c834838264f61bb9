source [file join [file dirname [info script]] common.tcl]
source $flow_dir/layout.tcl

# LAYOUT
read_libraries
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_OUT)
layer_settings

# CHECKS
# Here every net is a plain net again, so the whole layout is checked with
# the new wiring among the held wires and the clock tree's rule
set base [file rootname $::env(ECO_DEF_OUT)]
set markers ${base}_db_drc.rpt
drt::check_drc -output_file $markers
set channel [open $markers]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set faults [wiring_faults]
set report [open ${base}_db.txt w]
puts $report "layout $::env(ECO_DEF_OUT)"
puts $report "design rule violations $violations"
puts $report "wiring faults $faults"
close $report
set problems {}
if {$violations} {
  lappend problems "$violations design rule violations (see $markers)"
}
if {$faults} {
  lappend problems "$faults wiring faults"
}
if {[llength $problems]} {
  fail "[join $problems {, }] in $::env(ECO_DEF_OUT)"
}

write_db $::env(ECO_ODB)
