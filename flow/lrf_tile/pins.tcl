set tech [$db getTech]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Long enough for the least metal area on M4 and M5
set pin_length 0.2

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# One axis of the j bus beside the same axis of the partial, bit by bit
proc axis {low high} {
  set pins {}
  foreach in [bus jb_data $low $high] out [bus pp_data $low $high] {
    lappend pins $in $out
  }
  return $pins
}

# Spread the pins evenly from one point to another along an edge, each on the
# nearest routing track of its layer.
proc place_along {edge layer_name from to pins} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set step [expr {($to - $from) / [llength $pins]}]
  set wire [expr {[$layer getWidth] / double($::dbu)}]
  if {$edge in {north south}} {
    set size [list $wire $::pin_length]
  } else {
    set size [list $::pin_length $wire]
  }
  set index 0
  foreach pin $pins {
    set want [expr {round(($from + ($index + 0.5) * $step) * $::dbu)}]
    set near [expr {$first + round(double($want - $first) / $pitch) * $pitch}]
    set at [expr {$near / double($::dbu)}]
    switch $edge {
      north { set location [list $at $::height] }
      south { set location [list $at 0] }
      west  { set location [list 0 $at] }
      east  { set location [list $::width $at] }
    }
    place_pin -pin_name $pin -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

# SPINE EDGE
# The three axes run side by side, each with its j bus bits beside its partial
# bits. The shared fields, clock and controls sit in the middle of the y axis,
# over the kernel logic that all three axes feed.
set shared [concat [bus jb_kind 0 1] jb_sel [bus jb_data 96 111] clk rst_n scan_en [bus jb_data 112 127]]
set north [concat [axis 0 31] [axis 32 47] $shared [axis 48 63] [axis 64 95]]
place_along north M5 $core_margin [expr {$width - $core_margin}] $north

# PASS-THROUGH
# pt_in and pt_out bits face each other at equal heights, so neighbouring tiles
# join straight. They use the outer half of the tile, away from the spine pins.
set low [expr {0.08 * $height}]
set high [expr {0.48 * $height}]
place_along west M4 $low $high [bus pt_in 0 131]
place_along east M4 $low $high [bus pt_out 0 131]

# SCAN
# Each chain owns a sixth of the outer edge, with its input west of its output.
set sixth [expr {$width / 6.0}]
for {set chain 0} {$chain < 6} {incr chain} {
  set from [expr {$chain * $sixth}]
  place_along south M5 $from [expr {$from + $sixth}] [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
