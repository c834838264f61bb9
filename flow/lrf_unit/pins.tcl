set tech [$db getTech]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Long enough for the least metal area on M4 to M6
set pin_length 0.2

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc tile {column row} {
  set inst [$::block findInst "gen_column\[$column\].u_tile_$row"]
  if {$inst eq "NULL"} {
    fail "no tile in column $column of the $row row"
  }
  return $inst
}

# Centre of a tile pin, in um, along the edge it sits on
proc tile_pin {inst pin edge} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "tile [$inst getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  if {$edge in {north south}} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  }
  expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}
}

# Nearest track of a layer to a point along an edge, in um
proc track {layer_name edge at} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set want [expr {round($at * $::dbu)}]
  expr {($first + round(double($want - $first) / $pitch) * $pitch) / double($::dbu)}
}

proc place_at {pin edge layer_name at} {
  set layer [$::tech findLayer $layer_name]
  set wire [expr {[$layer getWidth] / double($::dbu)}]
  set at [track $layer_name $edge $at]
  switch $edge {
    north { set location [list $at $::die_height]; set size [list $wire $::pin_length] }
    south { set location [list $at 0]; set size [list $wire $::pin_length] }
    west  { set location [list 0 $at]; set size [list $::pin_length $wire] }
    east  { set location [list $::die_width $at]; set size [list $::pin_length $wire] }
  }
  place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size \
    -force_to_die_boundary
}

# Spreads pins evenly between two points of an edge
proc place_along {edge layer_name from to pins} {
  set step [expr {($to - $from) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    place_at $pin $edge $layer_name [expr {$from + ($index + 0.5) * $step}]
    incr index
  }
}

# PASS-THROUGH
# Each bit enters at the height of its pin on the first tile of its row and
# leaves at the height of its pin on the last tile, so the wires run straight.
# The west ports are on M6, which crosses the SRAM columns.
set last [expr {$columns - 1}]
foreach {row low} {south 0 north 132} {
  for {set bit 0} {$bit < 132} {incr bit} {
    set port [expr {$low + $bit}]
    place_at "pt_in\[$port\]" west M6 [tile_pin [tile 0 $row] "pt_in\[$bit\]" west]
    place_at "pt_out\[$port\]" east M4 [tile_pin [tile $last $row] "pt_out\[$bit\]" east]
  }
}

# TILE SCAN
# Each tile's chains end on the core edge right outside its own scan pins
for {set column 0} {$column < $columns} {incr column} {
  foreach {row edge offset} {south south 0 north north 1} {
    set first [expr {6 * (2 * $column + $offset)}]
    for {set chain 0} {$chain < 6} {incr chain} {
      foreach name {scan_in scan_out} {
        place_at "$name\[[expr {$first + $chain}]\]" $edge M5 [tile_pin [tile $column $row] "$name\[$chain\]" $edge]
      }
    }
  }
}

# WEST EDGE
# Between the two pass-through bands: the import port above the spine, the
# export port below it, and the clock, reset and scan enable at the spine's
# own height. The unit's own chains sit under the south pass-through band.
set south_band [tile_pin [tile 0 south] "pt_in\[131\]" west]
set north_band [tile_pin [tile 0 north] "pt_in\[131\]" west]
set middle [expr {$die_height / 2}]
set gap 2.0

place_along west M4 [expr {$middle - $gap}] [expr {$middle + $gap}] {scan_en clk rst_n}

set import [concat imp_valid [bus imp_type 0 1] [bus imp_data 0 127] imp_ready frame_error]
place_along west M4 [expr {$middle + $gap}] [expr {$north_band - $gap}] $import

set export [concat exp_ready exp_valid exp_last [bus exp_data 0 127]]
place_along west M4 [expr {$south_band + $gap}] [expr {$middle - $gap}] [lreverse $export]

set own [expr {6 * 2 * $columns}]
set chains {}
for {set chain $own} {$chain < $own + 6} {incr chain} {
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_along west M4 $gap [expr {[tile_pin [tile 0 south] "pt_in\[0\]" west] - $gap}] $chains
