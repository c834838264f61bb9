set spare_roles {
  inv    INVx1_ASAP7_75t_L
  nand2  NAND2x1_ASAP7_75t_L
  nor2   NOR2x1_ASAP7_75t_L
  and2   AND2x2_ASAP7_75t_L
  or2    OR2x2_ASAP7_75t_L
  xor2   XOR2x2_ASAP7_75t_L
  xnor2  XNOR2x2_ASAP7_75t_L
  ao21   AO21x1_ASAP7_75t_L
  flop   SDFHx1_ASAP7_75t_L
  tielo  TIELOx1_ASAP7_75t_L
  tiehi  TIEHIx1_ASAP7_75t_L
  buf0   BUFx2_ASAP7_75t_L
  buf1   BUFx2_ASAP7_75t_L
  buf2   BUFx2_ASAP7_75t_L
  hb1    HB1xp67_ASAP7_75t_L
  hb2    HB2xp67_ASAP7_75t_L
  hb3    HB3xp67_ASAP7_75t_L
  hb4    HB4xp67_ASAP7_75t_L
}
set spare_rows 3

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BINS
# A bin's place is the mean of its cells' centres, so that it lies with the
# logic and never over a macro. A port and a macro's clock pin count as
# cells, since placement and the clock tree put buffers at them later. A
# level may bound the area that the groups serve with a proc spare_area.
set clock_net [[$block findBTerm clk] getNet]
set bin [expr {round($spare_bin * $dbu)}]
set bins {}
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $clock_net} {
        lappend boxes [$iterm getBBox]
      }
    }
  } elseif {[$master getType] eq "CORE" && [$inst isPlaced]} {
    lappend boxes [$inst getBBox]
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL"} {
    lappend boxes [$port getBBox]
  }
}
if {[info procs spare_area] ne ""} {
  set boxes [lmap box $boxes {
    if {![spare_area [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
      continue
    }
    set box
  }]
}
foreach box $boxes {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] sum_x sum_y count
    dict set bins $key [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  } else {
    dict set bins $key [list $x $y 1]
  }
}
set places {}
dict for {key sums} $bins {
  lassign $sums sum_x sum_y count
  lappend places [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# COVER
# Centres are taken from west to east. The westmost bin not yet within
# spare_radius of a centre gets the centre within its reach that reaches the
# most such bins, so a cell lies within spare_radius plus one bin of its
# group's centre.
set radius [expr {round($spare_radius * $dbu)}]
set count [llength $places]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $places $index] x y
  set reached {}
  for {set other 0} {$other < $count} {incr other} {
    lassign [lindex $places $other] other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) <= $radius} {
      lappend reached $other
    }
  }
  set reach($index) $reached
}
set open [dict create]
for {set index 0} {$index < $count} {incr index} {
  dict set open $index 1
}
set chosen {}
while {[dict size $open]} {
  set first {}
  foreach index [dict keys $open] {
    lassign [lindex $places $index] x y
    if {![llength $first] || $x < [lindex $first 1] || ($x == [lindex $first 1] && $y < [lindex $first 2])} {
      set first [list $index $x $y]
    }
  }
  set best -1
  set best_gain 0
  foreach index $reach([lindex $first 0]) {
    set gain 0
    foreach other $reach($index) {
      if {[dict exists $open $other]} {
        incr gain
      }
    }
    if {$gain > $best_gain} {
      set best $index
      set best_gain $gain
    }
  }
  lappend chosen $best
  foreach other $reach($best) {
    dict unset open $other
  }
}

# A centre whose bins all lie within reach of other centres is dropped
foreach index $chosen {
  foreach other $reach($index) {
    incr reached_by($other)
  }
}
set points {}
foreach index [lreverse $chosen] {
  set needed 0
  foreach other $reach($index) {
    if {$reached_by($other) == 1} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend points [lindex $places $index]
  } else {
    foreach other $reach($index) {
      incr reached_by($other) -1
    }
  }
}

# A grid of rows, every other one shifted by half a column, can reach the
# same bins with fewer centres where the cells fill a rectangle, as in a tile.
# Each grid point moves onto the nearest bin, and the grid with the fewest
# centres that still reaches every bin replaces the chosen set.
proc nearest_place {x y} {
  set found {}
  set gap {}
  foreach place $::places {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {![llength $gap] || $distance < $gap} {
      set gap $distance
      set found $place
    }
  }
  return $found
}

proc reaches_all {centres} {
  foreach place $::places {
    lassign $place x y
    set reached 0
    foreach centre $centres {
      if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $::radius} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      return 0
    }
  }
  return 1
}

set xs [lmap place $places {lindex $place 0}]
set ys [lmap place $places {lindex $place 1}]
set x_low [tcl::mathfunc::min {*}$xs]
set x_high [tcl::mathfunc::max {*}$xs]
set y_low [tcl::mathfunc::min {*}$ys]
set y_high [tcl::mathfunc::max {*}$ys]
set width [expr {$x_high - $x_low}]
set height [expr {$y_high - $y_low}]
for {set rows 1} {$rows <= int(ceil(2.0 * $height / $radius)) + 1} {incr rows} {
  for {set columns 1} {$columns <= int(ceil(2.0 * $width / $radius)) + 1} {incr columns} {
    foreach shifted {0 1} {
      set size [expr {$rows * $columns + ($shifted ? $rows / 2 : 0)}]
      if {$size >= [llength $points]} {
        continue
      }
      set pitch_x [expr {$width / double($columns)}]
      set pitch_y [expr {$height / double($rows)}]
      set grid {}
      for {set row 0} {$row < $rows} {incr row} {
        set odd [expr {$shifted && $row % 2}]
        for {set column 0} {$column < $columns + $odd} {incr column} {
          set x [expr {$x_low + $pitch_x * ($column + 0.5) - ($odd ? $pitch_x / 2 : 0)}]
          set x [expr {min(max($x, $x_low), $x_high)}]
          set y [expr {$y_low + $pitch_y * ($row + 0.5)}]
          lappend grid [nearest_place $x $y]
        }
      }
      if {[reaches_all $grid]} {
        set points [lsort -unique $grid]
      }
    }
  }
}

# FREE SITES
# The cells of a group are put on free sites of the rows nearest its centre,
# clear of the taps, macros and blockages, and stay FIRM from then on, so
# that legalization neither spreads a group nor moves it. Each row keeps the
# spans that are taken.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
  set box [$row getBBox]
  list $row [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}]]
set boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend boxes [$blockage getBBox]
}
foreach box $boxes {
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row bottom top
    if {[$box yMin] < $top && [$box yMax] > $bottom} {
      lappend taken($index) [list [$box xMin] [$box xMax]]
    }
  }
}

# The free span of a row nearest to x that is at least width wide, as its
# left end, or nothing
proc free_span {index x width} {
  lassign [lindex $::rows $index] row bottom top left right
  set spans [expr {[info exists ::taken($index)] ? [lsort -integer -index 0 $::taken($index)] : {}}]
  set best {}
  set from $left
  foreach span [concat $spans [list [list $right $right]]] {
    lassign $span span_left span_right
    set to [expr {min($span_left, $right)}]
    # Sites start on the row's grid
    set first [expr {$left + int(ceil(($from - $left) / double($::site_width))) * $::site_width}]
    set last [expr {$to - $width}]
    if {$last >= $first} {
      set want [expr {$left + (($x - $width / 2 - $left) / $::site_width) * $::site_width}]
      set at [expr {min(max($want, $first), $first + (($last - $first) / $::site_width) * $::site_width)}]
      if {![llength $best] || abs($at + $width / 2 - $x) < abs($best + $width / 2 - $x)} {
        set best $at
      }
    }
    set from [expr {max($from, $span_right)}]
  }
  return $best
}

# The group goes in spare_rows pieces, each on the free span that lies
# nearest the centre
proc place_group {cells x y} {
  set pieces {}
  set per_row [expr {int(ceil([llength $cells] / double($::spare_rows)))}]
  for {set first 0} {$first < [llength $cells]} {incr first $per_row} {
    lappend pieces [lrange $cells $first [expr {$first + $per_row - 1}]]
  }
  foreach piece $pieces {
    set width 0
    foreach inst $piece {
      incr width [[$inst getMaster] getWidth]
    }
    set best {}
    for {set index 0} {$index < [llength $::rows]} {incr index} {
      lassign [lindex $::rows $index] row bottom top
      set rise [expr {abs(($bottom + $top) / 2 - $y)}]
      if {[llength $best] && $rise >= [lindex $best 0]} {
        continue
      }
      set at [free_span $index $x $width]
      if {![llength $at]} {
        continue
      }
      set cost [expr {$rise + abs($at + $width / 2 - $x)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $index $at]
      }
    }
    if {![llength $best]} {
      fail "no free sites for spares near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] um"
    }
    lassign $best cost index cursor
    set row [lindex $::rows $index 0]
    foreach inst $piece {
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor [lindex $::rows $index 1]
      $inst setPlacementStatus FIRM
      set right [expr {$cursor + [[$inst getMaster] getWidth]}]
      lappend ::taken($index) [list $cursor $right]
      set cursor $right
    }
  }
}

# GROUPS
# Every input of a spare gate and the spare flop's D hang on the group's low
# tie. The flop is clocked by the free-running clock and is stitched into a
# chain with the other flops, so a change that puts it to use needs no new
# clock sink and no new stitch. The others are dont_touch, so that no repair
# removes or resizes them. A dont_touch flop would stop the clock tree
# builder.
set enable_net [[$block findBTerm scan_en] getNet]
set group 0
foreach point $points {
  lassign $point x y
  set prefix [format "spare_g%02d" $group]
  set tie [odb::dbNet_create $block ${prefix}_tie]
  set cells {}
  foreach {role name} $spare_roles {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      fail "no master $name for spare role $role"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        switch -- $pin {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $enable_net }
          SI {}
          default { $iterm connect $tie }
        }
      } elseif {$role eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $tie
      }
    }
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1

  place_group $cells $x $y
  incr group
}
puts "spares: $group groups of [expr {[llength $spare_roles] / 2}] cells"
