source [file join [file dirname [info script]] common.tcl]
set mode $::env(CHECK_MODE)
read_libraries
read_db $build/4_gplace.odb
read_constraints $::env(SDC_[string toupper $mode])
layer_settings
set block [ord::get_db_block]
set failed 0
set report [open $build/reports/4_check_$mode.txt w]

proc verdict {name problems} {
  if {[llength $problems]} {
    puts $::report "FAIL $name: [llength $problems] [lrange $problems 0 9]"
    incr ::failed
  } else {
    puts $::report "PASS $name"
  }
}

# CONSTRAINTS
# The constraints were read strictly above, so none of them names a missing
# object. check_setup prints nothing when every endpoint is timed. Timing is
# brought up to date first, so that what the timer reports while it builds
# the graph stays in the log and out of the check.
report_worst_slack -max
with_output_to_variable text { check_setup -verbose }
set lines {}
foreach line [split $text \n] {
  if {[string trim $line] ne ""} {
    lappend lines [string trim $line]
  }
}
verdict "constraints ($mode)" $lines

# MACROS
set core [$block getCoreArea]
set problems {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend problems "[$inst getName] unplaced"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps $other"
    }
  }
  lappend boxes [$inst getName] $box
}
verdict "macros ([expr {[llength $boxes] / 2}])" $problems

# SUPPLIES
# The spares come in at global placement and join the supply nets at the
# finish stage with the cells that later stages add, so the level's
# connection rules are applied here first. A cell that no rule reaches still
# fails, as the spares did before this step.
global_connect
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
# Cells are not on their rows before legalization, so only the grid itself is
# traced here.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "$net: $message"
  }
}
verdict "supplies" $problems

# SCAN CHAINS
# Each chain runs from its scan_in port through SI and QN to its scan_out
# port, through any buffers that repair put on the way.
proc next_stop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        return [list port [$port getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

source $level_dir/place.tcl
set problems {}
set visited 0
foreach chain $scan_ports {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set stop {}
  while {$net ne "NULL" && $length <= $scan_chain_limit} {
    set stop [next_stop $net]
    if {[lindex $stop 0] ne "flop"} {
      break
    }
    incr length
    set net [[[lindex $stop 1] findITerm QN] getNet]
  }
  if {$stop ne [list port "scan_out\[$chain\]"]} {
    lappend problems "chain $chain stops after $length flops at {$stop}"
  } elseif {$length > $scan_chain_limit} {
    lappend problems "chain $chain has over $scan_chain_limit flops"
  }
  incr visited $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr flops
  }
}
if {$visited != $flops} {
  lappend problems "chains hold $visited of $flops scan flops"
}
verdict "scan chains ([llength $scan_ports])" $problems

close $report
if {$failed} {
  fail "$failed checks failed, see $build/reports/4_check_$mode.txt"
}
