source [file join [file dirname [info script]] path.tcl]

# The sign-off timing session's own inputs, from the settings at the head of its script
namespace eval ::so {}
set script [open $::env(SIGNOFF_TIMING)/sta.tcl]
foreach line [split [read $script] \n] {
  if {[regexp {^set ::so::(odb|libs|spef|sdc|root) } $line]} {
    eval $line
  }
}
close $script
foreach name {odb libs spef sdc root} {
  if {![info exists ::so::$name]} {
    puts stderr "CHECK-ERROR: no $name in $::env(SIGNOFF_TIMING)/sta.tcl"
    exit 1
  }
}

foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb

set here [pwd]
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
cd $::so::root
foreach file $::so::sdc {
  source $file
}
cd $here
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

# Read after the constraints, as the sign-off session does
read_spef $::so::spef
report_accumulate "" $::env(CORRELATION_OUT)/signoff.txt
