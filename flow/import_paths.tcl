source [file join [file dirname [info script]] common.tcl]
source $flow_dir/layout.tcl
set stage $::env(IMPORT_STAGE)
load_stage $stage
source $level_dir/route.tcl
source $level_dir/repair.tcl
source $level_dir/cts.tcl
set ::clock_tree_built 1

# PARASITICS
# The finished layout is read with its extraction, a global route with its
# own route again, and a placement with wires estimated from it
if {$stage eq "6_final"} {
  read_parasitics 6_final
} elseif {$stage eq "6_2_groute"} {
  set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $layer_adjustment
  global_route -congestion_iterations $congestion_iterations
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_budgets
if {$stage eq "6_final"} {
  read_parasitics 6_final
}
table_delays 1

proc clock_offset {inst scene} {
  expr {[pin_arrival [get_pins [get_full_name $inst]/CLK] $scene] - [mean_clock_arrival clk $scene]}
}

# Delay cells on a path, with their delay
proc delay_cells {path} {
  set cells {}
  set before {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set inst [$pin instance]
      set cell [get_property [get_lib_cells -of_objects $inst] name]
      if {[string match HB* $cell]} {
        lappend cells [format "%s %s %.1f" [get_full_name $inst] [lindex [split $cell _] 0] [expr {$arrival - $before}]]
      }
    }
    set before $arrival
  }
  return $cells
}

proc start_name {path} {
  string map {\\ {}} [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
}

# IMPORT ENDPOINTS
set ports [get_ports {imp_valid imp_type[*] imp_data[*]}]
set count [expr {[info exists ::env(IMPORT_COUNT)] ? $::env(IMPORT_COUNT) : 12}]
set paths [find_timing_paths -from $ports -path_delay max -scenes ss -group_path_count $count \
  -endpoint_path_count 1 -sort_by_slack]
set channel [open $build/reports/${stage}_import_paths.txt w]
puts $channel "stage $stage, mean clock arrival [format %.1f [mean_clock_arrival clk ss]] ps at ss,\
  [format %.1f [mean_clock_arrival clk ff]] ps at ff"
puts $channel [format "%-44s %8s %8s %8s %8s  %s" endpoint setup_ss hold_ff clock_ss clock_ff "delay cells on the setup path"]
foreach path $paths {
  set pin [get_property $path endpoint]
  set inst [$pin instance]
  set hold [lindex [find_timing_paths -through $pin -to $pin -path_delay min -scenes ff] 0]
  set cells [delay_cells $path]
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [lindex $cell 2]}]
  }
  puts $channel [format "%-44s %8.1f %8.1f %+8.1f %+8.1f  %d, %.1f ps" \
    [string map {\\ {}} [get_full_name $pin]] [get_property $path slack] [get_property $hold slack] \
    [clock_offset $inst ss] [clock_offset $inst ff] [llength $cells] $total]
  puts $channel "    setup from [start_name $path], hold from [start_name $hold]"
  foreach cell $cells {
    puts $channel "    [lindex $cell 0] ([lindex $cell 1], [lindex $cell 2] ps at ss)"
  }
  foreach cell [delay_cells $hold] {
    puts $channel "    hold path: [lindex $cell 0] ([lindex $cell 1])"
  }
}

# DELAY CELLS ON LONG PATHS
# Every delay cell on the setup path of an import endpoint with less than the
# setup slack that the hold repair of the short paths' own branches keeps
set floor $branch_setup_floor
set long [find_timing_paths -from $ports -path_delay max -scenes ss -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $floor]
set found {}
foreach path $long {
  foreach cell [delay_cells $path] {
    dict lappend found [lindex $cell 0] [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
  }
}
puts $channel "\n[llength $long] import endpoints under $floor ps at ss,\
  [dict size $found] delay cells on their setup paths"
dict for {cell ends} $found {
  puts $channel "    $cell: [llength $ends] endpoints, such as [lindex $ends 0]"
}
close $channel
