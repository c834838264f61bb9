set level $::env(LEVEL)
set def_file $::env(CHECK_DEF)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set targets $::env(CHECK_TARGETS)
set report_file $::env(CHECK_REPORT)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef [split [string trim [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set report [open $report_file w]
set failed 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc verdict {name problems {figure ""}} {
  if {[llength $problems]} {
    puts $::report "FAIL $name $figure: [llength $problems] [lrange $problems 0 9]"
    incr ::failed
  } else {
    puts $::report "PASS $name $figure"
  }
}

# Targets of this level: utilization, pin_sides, orientations, halo_um,
# channel_um, aspect, top_layer
source $targets

# ROUTING LAYERS
# The flow's signal layers must end on the specification's top layer, and no
# signal pin may sit above it.
set problems {}
set flow_top [lindex [split $::env(ROUTING_LAYERS) -] end]
if {$flow_top ne $top_layer} {
  lappend problems "flow routes up to $flow_top"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend problems "[$port getName] on [$layer getName]"
      }
    }
  }
}
verdict "routing layers (top $top_layer)" $problems

# UTILIZATION
# Standard cells over the core less the macros, taps and fill left out
set cell_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set percent [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
# The floorplan holds the plan's figure closely, and placement may add its
# buffers on top of it.
switch $stage {
  floorplan {
    set band $floorplan_utilization
    set name "utilization at the floorplan"
  }
  place {
    set band $utilization
    set name "utilization"
  }
  default {
    error "unknown stage $stage"
  }
}
set problems {}
if {$band ne ""} {
  lassign $band low high
  if {$percent < $low || $percent > $high} {
    lappend problems [format "%.2f%% outside %s to %s%%" $percent $low $high]
  }
}
verdict $name $problems [format "%.2f%%" $percent]

# OUTLINE
set ratio [expr {double([$die dx]) / [$die dy]}]
set problems {}
if {$aspect ne ""} {
  lassign $aspect low high
  if {$ratio < $low || $ratio > $high} {
    lappend problems [format "width over height %.2f outside %s to %s" $ratio $low $high]
  }
}
verdict "outline" $problems [format "%.1f x %.1f um" [um [$die dx]] [um [$die dy]]]

# PIN SIDES
proc edge_of {box} {
  set distances [list \
    north [expr {[$::die yMax] - [$box yMax]}] \
    south [expr {[$box yMin] - [$::die yMin]}] \
    east [expr {[$::die xMax] - [$box xMax]}] \
    west [expr {[$box xMin] - [$::die xMin]}]]
  set best {}
  set least {}
  foreach {edge distance} $distances {
    if {$least eq "" || $distance < $least} {
      set least $distance
      set best $edge
    }
  }
  return $best
}

set problems {}
set matched 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set want {}
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} {
      set want $edge
      break
    }
  }
  if {$want eq ""} {
    lappend problems "$name has no side"
    continue
  }
  incr matched
  set pins [$port getBPins]
  if {![llength $pins]} {
    lappend problems "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set have [edge_of $box]
  if {$have ne $want && [lsearch -exact [split $want /] $have] < 0} {
    lappend problems "$name on $have, not $want"
  }
}
verdict "pin sides" $problems "($matched ports)"

# MACRO ORIENTATION
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set want {}
  foreach {pattern orient} $orientations {
    if {[string match $pattern $name]} {
      set want $orient
      break
    }
  }
  if {$want eq ""} {
    lappend problems "$name has no orientation target"
  } elseif {[$inst getOrient] ni $want} {
    lappend problems "$name is [$inst getOrient], not $want"
  }
}
verdict "macro orientation" $problems "([llength $macros] macros)"

# KEEP-OUTS
# No standard cell may lie within the halo of a macro
set problems {}
if {[llength $macros]} {
  set halo [expr {round($halo_um * $dbu)}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
          [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
        lappend problems "[$inst getName] within $halo_um um of [$macro getName]"
      }
    }
  }
}
verdict "keep-outs ($halo_um um)" $problems

# CHANNELS
# Neighbouring tiles in a row, and the two rows across the spine, are measured
# edge to edge
set problems {}
set widest 0
set tiles {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles $inst
  }
}
foreach tile $tiles {
  set box [$tile getBBox]
  set nearest {}
  foreach other $tiles {
    if {$other eq $tile} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax] && [$obox xMin] >= [$box xMax]} {
      set gap [um [expr {[$obox xMin] - [$box xMax]}]]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
  }
  if {$nearest ne ""} {
    set widest [expr {max($widest, $nearest)}]
    if {$nearest > $channel_um} {
      lappend problems [format "%.2f um east of %s" $nearest [$tile getName]]
    }
  }
}
verdict "channels ([llength $tiles] tiles, at most $channel_um um)" $problems [format "widest %.2f um" $widest]

close $report
set channel [open $report_file]
puts [read $channel]
close $channel
if {$failed} {
  puts stderr "CHECK-ERROR: $failed floorplan checks failed for $level"
  exit 1
}
