set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_pair * $dbu / 2)}]

# One signal pin on each routing layer that the master uses
proc track_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      if {![dict exists $pins [$layer getName]]} {
        dict set pins [$layer getName] [list $layer $iterm]
      }
    }
  }
  return $pins
}

proc on_tracks {inst pins} {
  foreach {name pin} $pins {
    lassign $pin layer iterm
    set grid [$::block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      set tracks [$grid getGridX]
      set at [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      set tracks [$grid getGridY]
      set at [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    if {($at - [lindex $tracks 0]) % $pitch} {
      return 0
    }
  }
  return 1
}

# Places a macro with its lower left corner at (x, y), in um from the core's
# corner, or as little beyond it as puts the corner on a site and a row and
# every pin on a track of its layer. It moves east and north, or west and south
# where the step is -1, by whole sites and rows.
proc place_on_grid {inst orient x y {x_step 1} {y_step 1}} {
  set x [expr {round(($::core_x + $x) * $::dbu / $::site_step) * $::site_step}]
  set y [expr {round(($::core_y + $y) * $::dbu / $::row_step) * $::row_step}]
  $inst setOrient $orient
  set pins [track_pins $inst]
  for {set dx 0} {$dx < 16} {incr dx} {
    for {set dy 0} {$dy < 16} {incr dy} {
      $inst setLocation [expr {$x + $dx * $x_step * $::site_step}] [expr {$y + $dy * $y_step * $::row_step}]
      if {[on_tracks $inst $pins]} {
        set location [$inst getLocation]
        place_macro -macro_name [$inst getName] -orientation $orient -exact \
          -location [list [expr {[lindex $location 0] / double($::dbu)}] [expr {[lindex $location 1] / double($::dbu)}]]
        return
      }
    }
  }
  fail "no place on the tracks for [$inst getName] near $x $y"
}

proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    fail "no instance of $master"
  }
  return $found
}

# TILES
# Tile k stands in column k/2, in the south row for even k. The south row is
# upright below the spine and the north row mirrored above it, so the spine
# pins of both rows face the spine.
set tile_x [expr {$west_block + $macro_halo}]
foreach inst [macros_of lrf_tile] {
  if {![regexp {gen_column\\?\[(\d+)\\?\]\.u_tile_(south|north)} [$inst getName] -> column row]} {
    fail "tile [$inst getName] has no column in its name"
  }
  set x [expr {$tile_x + $column * $column_pitch}]
  if {$row eq "south"} {
    place_on_grid $inst R0 $x [expr {$south_y - $core_y}]
  } else {
    place_on_grid $inst MX $x [expr {$north_y - $core_y}]
  }
}

# SRAMS
# Pins face the logic channel and read data leaves next to the spine: the
# upper macros keep their read pins at their south end, the lower ones are
# flipped. The position column stands with its pins east, the force column with
# its pins west, and each column's upper and lower halves are flush with the
# core's edges, so the spine runs on through the gap between them.
foreach inst [macros_of fakeram_256x128] {
  if {[string match *_odd* [$inst getName]]} {
    place_on_grid $inst MY $position_x [expr {$core_height - $position_height}] 1 -1
  } else {
    place_on_grid $inst R180 $position_x 0
  }
}

# The xy macros sit at the core's edges and the z macros next to the spine
set z_height [lindex [master_size fakeram7_256x32] 1]
foreach inst [concat [macros_of fakeram_256x64] [macros_of fakeram7_256x32]] {
  set z [string equal [[$inst getMaster] getName] fakeram7_256x32]
  set from_edge [expr {$z ? $force_height + $macro_halo : 0}]
  set height [expr {$z ? $z_height : $force_height}]
  if {[string match *_odd* [$inst getName]]} {
    place_on_grid $inst R0 $force_x [expr {$core_height - $from_edge - $height}] 1 -1
  } else {
    place_on_grid $inst MX $force_x $from_edge
  }
}

# HALOS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The placer leaves the rows right in front of each SRAM's pins empty, so the
# hold buffers that its inputs need (about 50 ps at every corner) find room
# there later. The blockage is soft: a partial one would stand over the fixed
# end caps, which the legalizer then reports as misplaced.
set hold_band 2.16
foreach inst [concat [macros_of fakeram_256x128] [macros_of fakeram_256x64] [macros_of fakeram7_256x32]] {
  set box [$inst getBBox]
  set low [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] in {R0 MX}} {
    set edge [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set region [list [expr {$edge - $hold_band}] $low $edge $high]
  } else {
    set edge [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set region [list $edge $low [expr {$edge + $hold_band}] $high]
  }
  create_blockage -region $region -soft
}
