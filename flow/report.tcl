set block [ord::get_db_block]

# Placement reads no layout steps, so the hooks come in here as well
source $::env(PNR_HOOKS)
table_delays 1

# SUMMARY
set summary [open $build/reports/${report_stage}.txt w]
with_output_to_variable area { report_design_area }
puts $summary [string trim $area]
foreach {label scene delay} {setup ss max hold ff min} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $scene -format slack_only -digits 1
  }
  if {![regexp {(-?[0-9.]+)\s*$} $text -> slack]} {
    fail "no $label path at $scene"
  }
  puts $summary "worst $label slack at $scene: $slack ps"
}
with_output_to_variable text { report_tns -max -digits 1 }
puts $summary [string trim $text]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {   ;# taps and fillers
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# RANK TABLE
# Worst setup slack at SS into the registers of each pipeline rank
foreach pin [all_registers -data_pins] {
  if {[get_name $pin] ne "D"} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20} {
    continue
  }
  set name [string map {\\ {}} [get_full_name [$pin instance]]]
  set rank other
  foreach {pattern base} $rank_rules {
    if {[regexp $pattern $name -> index]} {
      set rank [expr {[string is integer $base] && $index ne "" ? $base + $index : $base}]
      break
    }
  }
  if {![info exists worst($rank)] || $slack < $worst($rank)} {
    set worst($rank) $slack
    set worst_at($rank) $name
  }
  incr endpoints($rank)
}
puts $summary "\nrank       endpoints   worst_setup_ps   worst endpoint"
foreach rank [lsort -dictionary [array names worst]] {
  puts $summary [format "%-10s %9d %16.1f   %s" $rank $endpoints($rank) $worst($rank) $worst_at($rank)]
}

# PORT PATHS
# The share is the time from the port to the endpoint's required time, so
# the budget outside, the uncertainty, the setup and the capture clock's
# early arrival are already taken from it
if {[info exists port_groups]} {
  set channel [open $build/reports/${report_stage}_ports.txt w]
  puts $channel [format "%-8s %-48s %9s %9s %9s" group endpoint share_ps logic_ps slack_ps]
  foreach {group names} $port_groups {
    set paths [find_timing_paths -from [get_ports $names] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      set start [get_property [lindex [get_property $path points] 0] arrival]
      puts $channel [format "%-8s %-48s %9.1f %9.1f %9.1f" $group \
        [string map {\\ {}} [get_full_name [get_property $path endpoint]]] \
        [expr {[get_property $path required] - $start}] [expr {[get_property $path arrival] - $start}] \
        [get_property $path slack]]
    }
  }
  close $channel
}

# SCAN ENABLE TREE
set loads 0
set buffers 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      incr loads
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
puts $summary "\nscan_en: $loads loads behind $buffers buffers, widest fanout $widest"

# SHIFT MODE HOLD
# Hold does not depend on the period, so turning the scan enable on gives the
# hold of the shift mode, chain links included.
set_case_analysis 1 [get_ports scan_en]
with_output_to_variable text {
  report_checks -path_delay min -scenes ff -format slack_only -digits 1
}
if {![regexp {(-?[0-9.]+)\s*$} $text -> slack]} {
  fail "no shift hold path at ff"
}
puts $summary "worst shift-mode hold slack at ff: $slack ps"
report_to ${report_stage}_shift_hold.txt {
  report_checks -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
}
set_case_analysis 0 [get_ports scan_en]
close $summary

# PATHS
report_to ${report_stage}_setup.txt {
  report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
}
report_to ${report_stage}_hold.txt {
  report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
}
report_to ${report_stage}_limits.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
table_delays 0
