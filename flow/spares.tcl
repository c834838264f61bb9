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

# Groups beyond the area that a level's complete groups serve stand among the
# buffers of ports and scan pins, so they hold an inverter, a buffer and the
# ties. They hold no flop, since spare flops at the unit's north and south
# edges once moved its clock tree 13.1 ps off the tiles'.
set strip_roles {inv buf0 tielo tiehi}
set flop_roles {flop tielo}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BINS
# A bin's place is the mean of its cells' centres, so that it lies with the
# logic and never over a macro. Ports and macro pins count as cells, since
# placement, repair and the clock tree put buffers at them later. A level may
# bound the area that its complete groups serve with a proc spare_area, and
# the bins beyond it get strip groups.
set clock_net [[$block findBTerm clk] getNet]
set bin [expr {round($spare_bin * $dbu)}]
set radius [expr {round($spare_radius * $dbu)}]

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Places of the bins over points, each as x, y and the number of points
proc bin_places {points} {
  set bins {}
  foreach point $points {
    lassign $point x y
    set key [list [expr {$x / $::bin}] [expr {$y / $::bin}]]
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
    lappend places [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  }
  return $places
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# A place within the group radius of every bin listed
proc reaches_all {place indices places} {
  foreach index $indices {
    if {[distance $place [lindex $places $index]] > $::radius} {
      return 0
    }
  }
  return 1
}

# The edge of a box nearest to a point inside it, as the gap and the step
# that leads out of the box
proc nearest_edge {x y box} {
  set edge {}
  foreach {gap step_x step_y} [list [expr {$x - [$box xMin]}] -1 0 [expr {[$box xMax] - $x}] 1 0 \
      [expr {$y - [$box yMin]}] 0 -1 [expr {[$box yMax] - $y}] 0 1] {
    if {![llength $edge] || $gap < [lindex $edge 0]} {
      set edge [list $gap $step_x $step_y]
    }
  }
  return $edge
}

# A macro's pin counts just outside the macro's nearest edge, and only where
# its net reaches a standard cell or a port, since pins that join two tiles
# get no buffer. Pins beyond the served area are left out, because the
# buffers there stand by the ports.
proc with_cells {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set points {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set outline [$inst getBBox]
    lappend macros $outline
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || ![with_cells $net]} {
        continue
      }
      lassign [box_centre [$iterm getBBox]] x y
      lassign [nearest_edge $x $y $outline] gap step_x step_y
      set point [list [expr {$x + $step_x * ($gap + $bin / 2)}] [expr {$y + $step_y * ($gap + $bin / 2)}]]
      if {[info procs spare_area] eq "" || [spare_area {*}$point]} {
        lappend points $point
      }
    }
  } elseif {[$master getType] eq "CORE" && [$inst isPlaced]} {
    lappend points [box_centre [$inst getBBox]]
  }
}

# Placement put the buffers of the unit's west ports up to 13 um inside the
# die's edge, beyond the margin that spare_radius leaves, so a port also
# counts three bins inside its edge where no macro stands
set die [$block getDieArea]
set depth [expr {3 * $bin}]
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [box_centre [$port getBBox]] x y
  lappend points [list $x $y]
  lassign [nearest_edge $x $y $die] gap step_x step_y
  set inner_x [expr {$x - $step_x * $depth}]
  set inner_y [expr {$y - $step_y * $depth}]
  set hidden 0
  foreach box $macros {
    if {$inner_x >= [$box xMin] && $inner_x <= [$box xMax] && $inner_y >= [$box yMin] && $inner_y <= [$box yMax]} {
      set hidden 1
      break
    }
  }
  if {!$hidden} {
    lappend points [list $inner_x $inner_y]
  }
}

set served {}
set beyond {}
foreach point $points {
  if {[info procs spare_area] eq "" || [spare_area {*}$point]} {
    lappend served $point
  } else {
    lappend beyond $point
  }
}
set served_places [bin_places $served]
set strip_places [bin_places $beyond]

# COVER
# A sweep takes the bins in order along a direction. The first bin that no
# centre reaches yet gets the centre within spare_radius of it that reaches
# the most such bins, so a cell lies within spare_radius plus one bin of its
# group's centre. Eight directions are swept, then the same with the order
# shuffled by up to seven bins, and the sweep with the fewest centres is
# kept. Centres are not steered to sparse bins, which at the unit drew groups
# to the die's edges and left a cell 40.3 um from its group.
proc cover {places} {
  set count [llength $places]
  set reaches {}
  foreach place $places {
    set reached {}
    set index 0
    foreach other $places {
      if {[distance $place $other] <= $::radius} {
        lappend reached $index
      }
      incr index
    }
    lappend reaches $reached
  }

  # The shuffles repeat from run to run
  expr {srand(1)}
  set directions {{1 0} {1 1} {0 1} {-1 1} {-1 0} {-1 -1} {0 -1} {1 -1}}
  set best {}
  for {set sweep 0} {$sweep < 64} {incr sweep} {
    lassign [lindex $directions [expr {$sweep % 8}]] along_x along_y
    set shuffle [expr {$sweep / 8 * $::bin}]
    set keys {}
    set index 0
    foreach place $places {
      lappend keys [list $index [expr {$along_x * [lindex $place 0] + $along_y * [lindex $place 1] + $shuffle * rand()}]]
      incr index
    }
    set gains [lmap reached $reaches {llength $reached}]
    set open [lrepeat $count 1]
    set chosen {}
    foreach key [lsort -real -index 1 $keys] {
      set first [lindex $key 0]
      if {![lindex $open $first]} {
        continue
      }
      set pick -1
      foreach index [lindex $reaches $first] {
        set gain [lindex $gains $index]
        if {$pick < 0 || $gain > $pick_gain} {
          set pick $index
          set pick_gain $gain
        }
      }
      lappend chosen $pick
      foreach index [lindex $reaches $pick] {
        if {[lindex $open $index]} {
          lset open $index 0
          foreach other [lindex $reaches $index] {
            lset gains $other [expr {[lindex $gains $other] - 1}]
          }
        }
      }
    }
    set chosen [trim $chosen $places $reaches]
    if {![llength $best] || [llength $chosen] < [llength $best]} {
      set best $chosen
    }
  }
  lmap index [settle $best $places $reaches] {lindex $places $index}
}

# How many centres reach each bin
proc coverage {chosen reaches} {
  set covered [lrepeat [llength $reaches] 0]
  foreach centre $chosen {
    foreach index [lindex $reaches $centre] {
      lset covered $index [expr {[lindex $covered $index] + 1}]
    }
  }
  return $covered
}

# A centre whose bins all lie within reach of other centres is dropped, the
# latest first. Then two centres are replaced by one wherever a single bin
# reaches every bin that only those two reach.
proc trim {chosen places reaches} {
  set covered [coverage $chosen $reaches]
  foreach centre [lreverse $chosen] {
    set needed 0
    foreach index [lindex $reaches $centre] {
      if {[lindex $covered $index] == 1} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      set chosen [lsearch -all -inline -not -exact $chosen $centre]
      foreach index [lindex $reaches $centre] {
        lset covered $index [expr {[lindex $covered $index] - 1}]
      }
    }
  }

  set merged 1
  while {$merged} {
    set merged 0
    foreach first $chosen {
      foreach second $chosen {
        if {$second <= $first || [distance [lindex $places $first] [lindex $places $second]] > 4 * $::radius} {
          continue
        }
        set marks [dict create]
        foreach index [concat [lindex $reaches $first] [lindex $reaches $second]] {
          dict incr marks $index
        }
        set needed {}
        dict for {index mark} $marks {
          if {[lindex $covered $index] == $mark} {
            lappend needed $index
          }
        }
        set pick [expr {[llength $needed] ? -1 : $first}]
        foreach candidate [expr {[llength $needed] ? [lindex $reaches [lindex $needed 0]] : {}}] {
          if {[reaches_all [lindex $places $candidate] $needed $places]} {
            set pick $candidate
            break
          }
        }
        if {$pick < 0} {
          continue
        }
        set chosen [concat [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $chosen $first] $second] $pick]
        set covered [coverage $chosen $reaches]
        set merged 1
        break
      }
      if {$merged} {
        break
      }
    }
  }
  return $chosen
}

# Each centre moves to the bin that still reaches the bins that only it
# reaches and lies nearest, at worst, to the bins nearer to it than to any
# other centre, so a group stands amid its bins and not at their edge
proc settle {chosen places reaches} {
  foreach centre $chosen {
    set covered [coverage $chosen $reaches]
    set own {}
    foreach index [lindex $reaches $centre] {
      if {[lindex $covered $index] == 1} {
        lappend own $index
      }
    }
    set served {}
    set index 0
    foreach place $places {
      set nearest {}
      foreach other $chosen {
        set gap [distance $place [lindex $places $other]]
        if {![llength $nearest] || $gap < [lindex $nearest 0]} {
          set nearest [list $gap $other]
        }
      }
      if {[lindex $nearest 1] == $centre} {
        lappend served $index
      }
      incr index
    }
    set pick $centre
    set pick_worst {}
    foreach candidate [expr {[llength $own] ? [lindex $reaches [lindex $own 0]] : [list $centre]}] {
      if {$candidate != $centre && $candidate in $chosen} {
        continue
      }
      set place [lindex $places $candidate]
      if {![reaches_all $place $own $places]} {
        continue
      }
      set worst 0
      foreach index $served {
        set worst [expr {max($worst, [distance $place [lindex $places $index]])}]
      }
      if {![llength $pick_worst] || $worst < $pick_worst} {
        set pick $candidate
        set pick_worst $worst
      }
    }
    set chosen [lreplace $chosen [lsearch -exact $chosen $centre] [lsearch -exact $chosen $centre] $pick]
  }
  return $chosen
}

set full_points [cover $served_places]
set strip_points [expr {[llength $strip_places] ? [cover $strip_places] : {}}]

# FLOP GROUPS
# Changes at the unit's front end have added several registers at once, so
# eight spare flops must lie within spare_radius of the centre of its
# registers. A group holds one spare of each role, so each extra flop is a
# group of its own with the tie of its D. They go one to a bin on the bins
# within a third of spare_radius of the centre, so that most of the block
# lies within reach of them, those with the fewest cells within two bins
# first.
set flop_blocks {lrf_unit {u_front_end. 8}}
set flop_points {}
if {[dict exists $flop_blocks [$block getName]]} {
  lassign [dict get $flop_blocks [$block getName]] prefix wanted
  set sum_x 0
  set sum_y 0
  set registers 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] findMTerm SI] ne "NULL"} {
      lassign [box_centre [$inst getBBox]] x y
      incr sum_x $x
      incr sum_y $y
      incr registers
    }
  }
  if {!$registers} {
    fail "no registers named $prefix* to give spare flops"
  }
  set middle [list [expr {$sum_x / $registers}] [expr {$sum_y / $registers}]]
  set found 0
  foreach point $full_points {
    if {[distance $point $middle] <= $radius} {
      incr found
    }
  }
  set candidates {}
  foreach place $served_places {
    if {[distance $place $middle] <= $radius / 3} {
      set crowd 0
      foreach other $served_places {
        if {[distance $place $other] <= 2 * $bin} {
          incr crowd [lindex $other 2]
        }
      }
      lappend candidates [lreplace $place 2 2 $crowd]
    }
  }
  set candidates [lsort -integer -index 2 $candidates]
  while {$found < $wanted} {
    if {![llength $candidates]} {
      fail "no room for [expr {$wanted - $found}] more spare flops near $prefix*"
    }
    set candidates [lassign $candidates place]
    lappend flop_points $place
    incr found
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
foreach {roles points} [list [dict keys $spare_roles] $full_points $strip_roles $strip_points $flop_roles $flop_points] {
  foreach point $points {
    lassign $point x y
    # The checks read the group number as two digits
    if {$group > 99} {
      fail "over 100 spare groups"
    }
    set prefix [format "spare_g%02d" $group]
    set tie [odb::dbNet_create $block ${prefix}_tie]
    set cells {}
    foreach role $roles {
      set name [dict get $spare_roles $role]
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
}
puts "spares: [llength $full_points] complete groups, [llength $strip_points] strip groups and\
  [llength $flop_points] flop groups"
