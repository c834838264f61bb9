# Spare cells are placed in groups over the standard-cell area, so that a
# later change of function can be made in metal alone. The placed cells are
# binned, and group centres are chosen among the bins, each time the one that
# reaches the most bins not yet within spare_radius of a centre. A cell then
# lies within spare_radius plus one bin of its group's centre, and the level
# keeps the drift of legalization below its bound.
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
# logic and never over a macro. A macro's clock pin counts as a cell, since
# the clock tree puts a buffer at it later.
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
  set best -1
  set best_gain 0
  for {set index 0} {$index < $count} {incr index} {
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

# GROUPS
# Every input of a spare gate and the spare flop's D hang on the group's low
# tie. The flop is clocked by the free-running clock and joins a scan chain,
# so a change that puts it to use needs no new clock sink and no new stitch.
# The others are dont_touch, so that no repair removes or resizes them. A
# dont_touch flop would stop the clock tree builder.
set enable_net [[$block findBTerm scan_en] getNet]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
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

  # The cells start in a few rows around the centre, and legalization
  # moves them onto free sites nearby
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set per_row [expr {$width / $spare_rows}]
  set left [expr {$x - $per_row / 2}]
  set row_y [expr {$y - ($spare_rows * $row_height) / 2}]
  set cursor $left
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor + $cell_width > $left + $per_row + $cell_width / 2} {
      set cursor $left
      incr row_y $row_height
    }
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor $cell_width
  }
  incr group
}
puts "spares: $group groups of [expr {[llength $spare_roles] / 2}] cells"
