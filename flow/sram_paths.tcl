source [file join [file dirname [info script]] common.tcl]
source $flow_dir/layout.tcl
source $level_dir/cts.tcl
load_stage 6_final
set ::clock_tree_built 1
read_parasitics 6_final
read_budgets
read_parasitics 6_final
table_delays 1

set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set channel [open $build/reports/6_final_sram_paths.txt w]

# CLOCK PINS
# Each macro's clock pin, through its gate, against the flops' mean arrival
puts $channel [format "%-44s %9s %9s" "clock pin" ahead_ss ahead_ff]
foreach sram $srams {
  set pin [get_pins [get_full_name $sram]/clk]
  puts $channel [format "%-44s %9.1f %9.1f" [get_full_name $pin] \
    [expr {[mean_clock_arrival clk ss] - [pin_arrival $pin ss]}] [expr {[mean_clock_arrival clk ff] - [pin_arrival $pin ff]}]]
}

# DATA PATHS
# The worst setup at SS and hold at FF into the macros' inputs, out of their
# read data, and into their clock gates' enables
proc worst {paths} {
  if {![llength $paths]} {
    fail "no path found"
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
}
set inputs {}
set outputs {}
foreach sram $srams {
  foreach pin [get_pins [get_full_name $sram]/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}
set enables {}
foreach sram $srams {
  set net [get_nets -of_objects [get_pins [get_full_name $sram]/clk]]
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend enables [get_pins [get_full_name [$pin instance]]/ENA]
    }
  }
}
if {[llength $enables] != [llength $srams]} {
  fail "[llength $enables] clock gates found for [llength $srams] macros"
}
puts $channel ""
puts $channel [format "%-28s %9s  %s" paths slack_ps "worst endpoint"]
foreach {label delay scene option pins} [list \
  "into the macros, setup" max ss -to $inputs \
  "into the macros, hold" min ff -to $inputs \
  "out of the macros, setup" max ss -through $outputs \
  "out of the macros, hold" min ff -through $outputs \
  "clock gate enables, setup" max ss -to $enables \
  "clock gate enables, hold" min ff -to $enables] {
  lassign [worst [find_timing_paths $option $pins -path_delay $delay -scenes $scene]] slack end
  puts $channel [format "%-28s %9.1f  %s" $label $slack $end]
}
close $channel
