source [file join [file dirname [info script]] common.tcl]
source $flow_dir/layout.tcl
load_stage 6_final
source $level_dir/repair.tcl

# The budgets count from the routed clock arrival, so the parasitics come
# first. Reading them again after the budgets changed no slack.
read_parasitics 6_final
read_budgets

# A written case's own timing
if {[info exists ::env(ECO_HOLD_EXTRA)]} {
  source $::env(ECO_HOLD_EXTRA)
}
set block [ord::get_db_block]

# HOLD ON THE ECO'S ENDS
# A metal-only change can't add a cell, so an end that the change wired and
# that misses the routed hold margin at FF gets a free spare delay cell in
# front of it: a register's D, a clock gate's enable or an output port. The
# larger the miss, the longer the cell, and the next round routes it and
# times it again. The last round takes no more cells and refuses a miss.
set margin [expr {[info exists routed_hold_margin] ? $routed_hold_margin : $hold_margin}]
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set margin $::env(ECO_HOLD_MARGIN)
}
set last_round [expr {$::env(ECO_ROUND) >= $::env(ECO_LAST_ROUND)}]
set channel [open $::env(ECO_NETS)]
set touched [regexp -all -inline {\S+} [read $channel]]
close $channel

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each end as {kind owner pin timing_pin box}, where the owner of a port is PIN
proc timed_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    set pin [[$iterm getMTerm] getName]
    set cell [get_lib_cells -quiet -of_objects [get_cells $name]]
    if {[llength $cell] && [get_property [lindex $cell 0] is_clock_gate]} {
      set port [lindex [get_lib_pins */[get_name [lindex $cell 0]]/$pin] 0]
      if {![get_property $port is_clock]} {
        lappend ends [list enable [$inst getName] $pin [get_pins $name/$pin] [$inst getBBox]]
      }
    } elseif {$pin eq "D"} {
      lappend ends [list register [$inst getName] $pin [get_pins $name/$pin] [$inst getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list port PIN [$bterm getName] [get_ports [$bterm getName]] [$bterm getBBox]]
    }
  }
  return $ends
}

set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_hb(\d)$} [$inst getName] -> size] && [[$inst findITerm Y] getNet] eq "NULL"} {
    lappend free [list $size $inst]
  }
}

set edits {}
set missed {}
set count 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach end [timed_ends $net] {
    lassign $end kind owner pin timing_pin box
    set label [expr {$owner eq "PIN" ? "port $pin" : "$owner/$pin"}]
    set slack [get_property $timing_pin slack_min]
    if {$slack eq "" || $slack >= $margin} {
      continue
    }
    set need [expr {$margin - $slack}]
    if {$last_round} {
      lappend missed [format "%s (%s) by %.1f ps" $label $kind $need]
      continue
    }
    set size [expr {min(4, max(1, int(ceil($need / 8.0))))}]
    lassign [centre $box] x y
    set best {}
    foreach entry $free {
      lassign $entry cell_size cell
      if {$cell_size != $size} {
        continue
      }
      lassign [centre [$cell getBBox]] cell_x cell_y
      set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $cell $entry]
      }
    }
    if {![llength $best]} {
      fail "no free spare HB${size}xp67 for $label ($kind), which misses hold by [format %.1f $need] ps"
    }
    lassign $best distance cell entry
    set free [lsearch -all -inline -not -exact $free $entry]
    incr count
    set wire eco_hold_$count
    while {[$block findNet $wire] ne "NULL"} {
      incr count
      set wire eco_hold_$count
    }
    lappend edits "disconnect [$cell getName] A" "connect [$cell getName] A $name" "net $wire" \
      "connect [$cell getName] Y $wire" "disconnect $owner $pin" "connect $owner $pin $wire"
    puts [format "ECO hold: %s (%s) at %.1f ps, %s %.1f um away" $label $kind $slack [$cell getName] \
      [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  }
}
if {[llength $missed]} {
  fail "hold still missed after round $::env(ECO_ROUND) of $::env(ECO_LAST_ROUND), margin $margin ps: [join $missed {, }]"
}
set channel [open $::env(ECO_HOLD_EDITS) w]
puts -nonewline $channel [join [concat $edits {{}}] \n]
close $channel
puts "ECO hold: [expr {[llength $edits] / 6}] delay cells added, margin $margin ps"
