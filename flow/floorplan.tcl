source [file join [file dirname [info script]] common.tcl]
# NETLIST
read_libraries
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_constraints $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN TWINS
foreach {plain scan} $::env(SCAN_TWINS) {
  set scan_twin($plain) $scan
}
proc scan_master {master} {
  set name [$master getName]
  set base [lindex [split $name _] 0]
  if {![info exists ::scan_twin($base)]} {
    return $master
  }
  set scan [$::db findMaster [string map [list ${base}_ $::scan_twin($base)_] $name]]
  if {$scan eq "NULL"} {
    fail "no scan twin in the libraries for $name"
  }
  return $scan
}

# OUTLINE
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [scan_master [$inst getMaster]]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set site [[lindex [$db getLibs] 0] findSite $::env(SITE)]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_pair [expr {2 * [$site getHeight] / double($dbu)}]
source $level_dir/floorplan.tcl
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(TRACKS_TCL)
layer_settings

set outline [open $build/reports/2_floorplan.txt w]
puts $outline [format "cell_area_um2    %.1f" $cell_area]
puts $outline [format "core_um          %.3f x %.3f" $core_width $core_height]
puts $outline [format "die_um           %.3f x %.3f" $die_width $die_height]
puts $outline [format "utilization_pct  %.1f" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $outline

# MACROS
if {[file exists $level_dir/macros.tcl]} {
  source $level_dir/macros.tcl
}

# PINS
source $level_dir/pins.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# SCAN FLOPS
source $flow_dir/scan_swap.tcl

save_stage 2_floorplan
