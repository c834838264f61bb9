source [file join [file dirname [info script]] common.tcl]
source $flow_dir/layout.tcl
load_stage 6_final
source $level_dir/repair.tcl
read_parasitics 6_final
read_budgets
read_parasitics 6_final
set block [ord::get_db_block]

# HOLD ON THE ECO'S ENDS
# A metal-only change can't add a cell, so an end that the change wired and
# that misses the routed hold margin at FF gets a free spare delay cell in
# front of it. The larger the miss, the longer the cell, and the next round
# routes it and times it again.
set margin [expr {[info exists routed_hold_margin] ? $routed_hold_margin : $hold_margin}]
set channel [open $::env(ECO_NETS)]
set touched [regexp -all -inline {\S+} [read $channel]]
close $channel

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_hb(\d)$} [$inst getName] -> size] && [[$inst findITerm Y] getNet] eq "NULL"} {
    lappend free [list $size $inst]
  }
}

set edits {}
set count 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set pin [get_pins [string map {\\ {}} [$inst getName]]/D]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $margin} {
      continue
    }
    set need [expr {$margin - $slack}]
    set size [expr {min(4, max(1, int(ceil($need / 8.0))))}]
    lassign [centre [$inst getBBox]] x y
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
      fail "no free spare HB${size}xp67 for [$inst getName]/D, which misses hold by [format %.1f $need] ps"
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
      "connect [$cell getName] Y $wire" "disconnect [$inst getName] D" "connect [$inst getName] D $wire"
    puts [format "ECO hold: %s/D at %.1f ps, %s %.1f um away" [$inst getName] $slack [$cell getName] \
      [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  }
}
set channel [open $::env(ECO_HOLD_EDITS) w]
puts -nonewline $channel [join [concat $edits {{}}] \n]
close $channel
puts "ECO hold: [expr {[llength $edits] / 6}] delay cells added, margin $margin ps"
