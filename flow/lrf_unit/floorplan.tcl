# MACROS
proc master_size {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    fail "no master $name in the libraries"
  }
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

lassign [master_size lrf_tile] tile_width tile_height
lassign [master_size fakeram_256x128] position_width position_height
lassign [master_size fakeram_256x64] force_width force_height

set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lrf_tile"} {
    incr tiles
  }
}
set columns [expr {$tiles / 2}]

# SPACING
# Every macro keeps 1.08 um (four rows) free of cells around it. The channels
# between tiles carry only the straight pass-through wires, so they are no
# wider than two halos and hold no rows. The column pitch rounds them up to
# the next step of the grid.
set core_margin 1.08
set macro_halo 1.08
set channel 2.16

# Eight rows between each tile's outer edge and the core edge hold the buffers
# of its scan ports.
set outer_strip [expr {$macro_halo + 4 * $row_pair}]

# The spine is 20.52 um high. In global routes of the placed unit the west
# half of the spine, where both copies of the j bus and the returning half sums
# run side by side, was 50% full on average at this height, against 59% at
# 16.2 um and 66% at 14.04 um, where the spine also held the die's tightest
# gcells. A spine of 24.84 um brought the west half only down to 44%.
set spine 20.52

# WEST BLOCK
# West to east: a strip for the port logic, the position column with its pins
# facing east, the logic channel, the force column with its pins facing west,
# and a halo before the first tiles. Each strip of rows is wider than 14 um,
# so its rows keep their taps.
set port_strip 14.04
set logic_channel 21.6
set position_x [expr {$port_strip + $macro_halo}]
set force_x [expr {$position_x + $position_width + $logic_channel + 2 * $macro_halo}]
set west_block [expr {$force_x + $force_width + $macro_halo}]

# The east strip holds the buffers of pt_out
set east_strip 14.04

# TILE ROWS
# A tile keeps its pins on track where its origin is on a row and, for the
# upright south row, on a multiple of the M4 pitch, or, for the mirrored north
# row, where the mirror images of its M4 pins fall on the pitch. The north row
# takes the first such place at least one spine above the south row.
set row_size [expr {round($row_pair * $dbu / 2)}]
set pitch [[[$db getTech] findLayer M4] getPitch]
set pin_box [lindex [[lindex [[[$db findMaster lrf_tile] findMTerm {pt_in[0]}] getMPins] 0] getGeometry] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set tile_size [expr {round($tile_height * $dbu)}]

proc tile_row {from mirrored} {
  set y [expr {int(ceil($from * $::dbu / $::row_size)) * $::row_size}]
  while {($mirrored ? $y + $::tile_size - 2 * $::pin_y : $y) % $::pitch} {
    incr y $::row_size
  }
  expr {$y / double($::dbu)}
}

set south_y [tile_row [expr {$core_margin + $outer_strip}] 0]
set north_y [tile_row [expr {$south_y + $tile_height + $spine}] 1]

# TILE COLUMNS
# Columns stand a whole number of sites and M5 pitches apart, so that every
# tile has its pins on track as the first one does and the channels are equal.
set site_size [expr {round($site_width * $dbu)}]
set x_grid $site_size
while {$x_grid % [[[$db getTech] findLayer M5] getPitch]} {
  incr x_grid $site_size
}
# The sum is rounded to whole database units first, or a pitch that falls on
# the grid can take one step more.
set column_span [expr {round(($tile_width + $channel) * $dbu)}]
set column_pitch [expr {int(ceil($column_span / double($x_grid))) * $x_grid / double($dbu)}]

# OUTLINE
set array_width [expr {($columns - 1) * $column_pitch + $tile_width}]
set core_width [expr {$west_block + $macro_halo + $array_width + $macro_halo + $east_strip}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {$north_y + $tile_height + $outer_strip - $core_margin}]
set core_height [expr {ceil($core_height / $row_pair) * $row_pair}]

# TAPS
# As in the tile: a tap every 25 um along each well
set tap_distance 25
