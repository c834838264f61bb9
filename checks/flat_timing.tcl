set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tile_build $::env(TILE_BUILD)
set unit_build $::env(UNIT_BUILD)
set report_file $::env(FLAT_REPORT)

proc fail {message} {
  puts stderr "CHECK-ERROR: $message"
  exit 1
}

foreach file [list $tile_build/6_final.v $unit_build/6_final.v \
                $tile_build/6_final_$corner.spef $unit_build/6_final_$corner.spef] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# LIBRARIES
# One corner a session, so no view borrows another corner's delays
define_corners $corner
foreach file $::env(LIBS_[string toupper $corner]) {
  if {![string match *lrf_tile* [file tail $file]]} {
    read_liberty -corner $corner $file
  }
}

# BOTH LEVELS
# The tile's netlist stands in for its Liberty view, so every path inside the
# tiles is timed with the top's clock tree in front of it.
read_verilog $tile_build/6_final.v
read_verilog $unit_build/6_final.v
link_design lrf_unit

# The tiles are timed by the Liberty tables alone, as at sign-off, because the
# extra delay for inputs that switch together falls on other gates when a tile
# is an instance than when it is timed alone.
source $::env(PNR_HOOKS)
table_delays 1

set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_EXTRA)] && $::env(FLAT_EXTRA) ne ""} {
  source $::env(FLAT_EXTRA)
}

read_spef -corner $corner $unit_build/6_final_$corner.spef
set tiles [get_cells * -filter "ref_name == lrf_tile"]
if {[llength $tiles] != $::env(TILES)} {
  fail "found [llength $tiles] tiles, not $::env(TILES)"
}
foreach tile $tiles {
  read_spef -corner $corner -path [get_full_name $tile] $tile_build/6_final_$corner.spef
}

# REPORT
# The timer keeps times in seconds
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set report [open $report_file w]
puts $report [format "mode %s corner %s tiles %d" $mode $corner [llength $tiles]]
puts $report [format "worst setup slack %.1f ps" $setup]
puts $report [format "worst hold slack %.1f ps" $hold]
puts $report [format "setup tns %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $report
report_checks -path_delay max -group_path_count 5 > $report_file.setup
report_checks -path_delay min -group_path_count 5 > $report_file.hold

with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
  fail "unconstrained endpoints in mode $mode: [lrange $unconstrained 0 20]"
}
if {$setup < 0 || $hold < 0} {
  fail [format "mode %s at %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
}
puts [format "flat timing %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
