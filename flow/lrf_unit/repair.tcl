# REPAIR MARGINS
# Setup keeps 10 ps for the wires still to come, hold 5 ps. Hold repair may
# not take a path under 20 ps of setup: with no floor it put a delay cell on
# logic that the import ports share, and left atom_count at +14.6 ps. The routed
# repair aims at 35 ps of setup, more than the unit reaches, so that it works
# every path it can, and 9 ps of hold, since the finished layout read the
# tiles' pt_in pins 4 ps worse than the repair's own extraction.
set setup_margin 10
set hold_margin 5
set hold_setup_margin 20
set routed_setup_margin 35
set routed_hold_margin 9

# Nets into and over the tiles are repaired for their limits only, not
# buffered against crosstalk, which no limit asks for
set block_noise_repair 0

# HOLD REPAIR
# As in the tile, only the ends that miss the margin are padded, with the
# kit's delay cells
set hold_pad_met 0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Flat timing read the hold from the ports into the tiles' first registers,
# pt_in into column 0's pass-through registers and scan_in into the chains'
# first flops, up to 7 ps worse than the tiles' views do, and 1 ps short, so
# those paths are repaired for data 10 ps earlier than the budget's 0 ps.
# Flat timing also counts the budgets of the top's own input registers from
# the mean of every register, the tiles' included, which sit up to 13 ps
# before the top's at 893 ps. Hold from imp_data, rst_n and exp_ready read up
# to 6.6 ps short there, so those ports are repaired for data 15 ps early.
set port_hold_min {{pt_in[*] scan_in[*]} -10 {imp_valid imp_type[*] imp_data[*] rst_n exp_ready} -15}
# Before routing, pt_in is repaired for data 10 ps earlier still. The routed
# repair had put its last delay cells on pt_in beside the tiles' pins, beyond
# the spares' reach (below), where no cell can be moved once it is routed,
# and did so still with 4 ps more (41.5 um from the nearest group).
set placed_port_hold_min {pt_in[*] -20 scan_in[*] -10 {imp_valid imp_type[*] imp_data[*] rst_n exp_ready} -15}

# HOLD ON THE SHORT PATHS' OWN BRANCHES
# The import registers capture about 20 ps after the mean at FF, so a short
# path from a padded port needs delay. The hold repair put it where that path
# meets the long paths from the other import bits, near the register's D pin,
# and took the import group to +13.8 ps in one layout. Each short path that
# misses hold first gets its delay on the one pin of its own through which the
# most setup slack passes, if that pin keeps branch_setup_floor after the
# delay, counted at SS as branch_ss_ratio times its FF value. The delay cell is
# the smallest whose delay at FF (branch_cells, ps) covers the miss, and what
# is left after branch_rounds goes to the hold repair.
set branch_ports {imp_valid imp_type[*] imp_data[*] rst_n exp_ready}
set branch_cells {HB1xp67_ASAP7_75t_L 11 HB2xp67_ASAP7_75t_L 16 HB3xp67_ASAP7_75t_L 22 HB4xp67_ASAP7_75t_L 28}
set branch_setup_floor 60   ;# ps at SS
set branch_ss_ratio 3
set branch_rounds 4

proc repair_hold_branches {margin} {
  set ports [get_ports $::branch_ports]
  set total 0
  for {set round 0} {$round < $::branch_rounds} {incr round} {
    set paths [find_timing_paths -from $ports -path_delay min -scenes ff -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1]
    set padded {}
    foreach path $paths {
      set need [expr {$margin - [get_property $path slack]}]
      set best {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [string first / [get_full_name $pin]] < 0} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack < $::branch_setup_floor + $::branch_ss_ratio * $need} {
          continue
        }
        if {![llength $best] || $slack > [lindex $best 0]} {
          set best [list $slack $pin]
        }
      }
      if {![llength $best] || [get_full_name [lindex $best 1]] in $padded} {
        continue
      }
      lappend padded [get_full_name [lindex $best 1]]
      foreach {cell delay} $::branch_cells {
        if {$delay >= $need} {
          break
        }
      }
      insert_buffer -buffer_cell $cell -load_pins [lindex $best 1]
    }
    if {![llength $padded]} {
      break
    }
    incr total [llength $padded]
  }
  puts "hold on own branches: $total delay cells in $round rounds"
}

# SPARE REACH
# Every cell of the top must lie within 40 um of a complete spare group, so
# that a metal-only change can reach it, but the groups are placed for the
# cells that stand at global placement. A hold buffer that global route's
# repair placed beside a tile's pt_in pin, east of the west block, lay
# 45.5 um from its nearest group. A repair's cell beyond spare_reach moves
# towards its driver, to the first point within reach.
set spare_reach 34          ;# um, 6 um short of the bound for legalizing

# Centres of the complete groups, and of the complete and strip groups, each
# the middle of its members' extent, as the spare check takes them
proc spare_centres {} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_g(\d+)_(\w+)$} [$inst getName] -> group role]} {
      dict lappend members $group [list $role [$inst getBBox]]
    }
  }
  set complete {}
  set strips {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {group list} $members {
    set roles [lmap member $list {lindex $member 0}]
    set boxes [lmap member $list {lindex $member 1}]
    set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2.0 / $dbu}]
    if {"ao21" in $roles} {
      lappend complete [list $x $y]
      lappend strips [list $x $y]
    } elseif {![llength [lmap role $roles {expr {$role in {inv buf0 tielo tiehi} ? [continue] : $role}}]]} {
      lappend strips [list $x $y]
    }
  }
  list $complete $strips
}

# The tiles' extent: cells east of it, or north or south of it within its
# width, may be served by strip groups
proc tile_span {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lrf_tile"} {
      lappend boxes [$inst getBBox]
    }
  }
  list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($dbu)}]
}

proc in_strips {span x y} {
  lassign $span x_min x_max y_min y_max
  expr {!($x < $x_min || ($x <= $x_max && $y >= $y_min && $y <= $y_max))}
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc spare_gap {groups span x y} {
  lassign $groups complete strips
  set gap {}
  foreach centre [expr {[in_strips $span $x $y] ? $strips : $complete}] {
    lassign $centre centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$gap eq "" || $distance < $gap} {
      set gap $distance
    }
  }
  return $gap
}

proc after_repair {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [spare_centres]
  set span [tile_span]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [inst_centre $inst] x y
    if {[spare_gap $groups $span $x $y] <= $::spare_reach} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      puts "[$inst getName] is out of reach of the spares, with no driver to move towards"
      continue
    }
    set driver {}
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      puts "[$inst getName] is out of reach of the spares, with no driver to move towards"
      continue
    }
    lassign [inst_centre $driver] driver_x driver_y
    for {set step 1} {$step <= 100} {incr step} {
      set new_x [expr {$x + ($driver_x - $x) * $step / 100.0}]
      set new_y [expr {$y + ($driver_y - $y) * $step / 100.0}]
      if {[spare_gap $groups $span $new_x $new_y] <= $::spare_reach} {
        break
      }
    }
    $inst setLocation [expr {round($new_x * $dbu - [$master getWidth] / 2.0)}] \
      [expr {round($new_y * $dbu - [$master getHeight] / 2.0)}]
    puts [format "%s moved %.1f um towards %s, into reach of the spares" [$inst getName] \
      [expr {abs($new_x - $x) + abs($new_y - $y)}] [$driver getName]]
  }
}
