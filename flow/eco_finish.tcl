source [file join [file dirname [info script]] common.tcl]
source $flow_dir/layout.tcl
load_stage 6_final
source $level_dir/route.tcl
write_verilog -remove_cells [concat $::env(TAP_CELL) $fill_cells] $build/6_final.v

# PARASITICS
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
report_to 6_final_eco_paths.txt {
  foreach name [split [string trim [read [open $::env(ECO_NETS)]]] \n] {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {![llength $net]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      report_checks -through $pin -path_delay max -scenes ss -format end -digits 1
      report_checks -through $pin -path_delay min -scenes ff -format end -digits 1
    }
  }
}
