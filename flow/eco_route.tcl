source [file join [file dirname [info script]] common.tcl]
source $flow_dir/layout.tcl
source $level_dir/route.tcl
set start [clock milliseconds]
set base [file rootname $::env(ECO_DEF_OUT)]
if {[file normalize $::env(ECO_DEF_OUT)] eq [file normalize $::env(ECO_DEF_IN)]} {
  fail "ECO_DEF_OUT must not be the input $::env(ECO_DEF_IN)"
}
file delete $::env(ECO_DEF_OUT) ${base}_rejected.def

set channel [open $::env(ECO_NETS)]
set touched [lsort -unique [regexp -all -inline {\S+} [read $channel]]]
close $channel
if {![llength $touched]} {
  fail "no nets in $::env(ECO_NETS)"
}

# SCRATCH DESIGN
# The router moves routed neighbours, clock trunks included, to make way, and
# FIXED wires stall it. Every net that the ECO leaves alone is therefore made
# special here, with its shapes as special wires, so that it is an obstacle
# only. This design is thrown away: its DEF gives the touched nets' wiring.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Names may come as the DEF writes them, with escaped brackets
proc find_touched {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    fail "touched net $name is not in $::env(ECO_DEF_IN)"
  }
  return $net
}

# A touched net listed in ECO_JOINS keeps its wiring, and the pins listed
# with it, if any, are joined to it
set joins {}
if {[info exists ::env(ECO_JOINS)] && [file exists $::env(ECO_JOINS)]} {
  set channel [open $::env(ECO_JOINS)]
  foreach line [split [string trim [read $channel]] \n] {
    if {![llength $line]} {
      continue
    }
    lassign $line name owner pin
    set name [[find_touched $name] getName]
    if {![dict exists $joins $name]} {
      dict set joins $name {}
    }
    if {[llength $line] == 3} {
      dict lappend joins $name [list $owner $pin]
    }
  }
  close $channel
}

set names {}
foreach name $touched {
  set net [find_touched $name]
  if {[$net isSpecial]} {
    fail "touched net $name is special"
  }
  if {[dict exists $joins [$net getName]]} {
    if {[$net getWire] eq "NULL"} {
      fail "touched net $name is to keep its wiring and has none"
    }
  } elseif {[$net getWire] ne "NULL"} {
    fail "touched net $name still has wiring"
  }
  lappend names [$net getName]
}
set touched [lsort -unique $names]

# JOINS
# The new pins of a kept net go on scratch nets, one for each segment of the
# old wire on the ECO's routing layers that is nearest to a pin, with a block
# pin in the segment's place. The rest of the old wire is then held like any
# other, so the router joins the pins to the segment and can't move the
# wire. Segments under 0.3 um (patches and stubs) are passed over, because
# the old net's vias around them leave the router no way in.
lassign [split $::env(ECO_ROUTING_LAYERS) -] low high
set tech [[ord::get_db] getTech]
set low_level [[$tech findLayer $low] getRoutingLevel]
set high_level [[$tech findLayer $high] getRoutingLevel]
set units [$block getDbUnitsPerMicron]
set shortest [expr {round(0.3 * $units)}]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]

proc nearest_segment {net x y} {
  set nearest {}
  $::iterator begin [$net getWire]
  while {[$::iterator next $::shape]} {
    if {[$::shape isVia]} {
      continue
    }
    set layer [$::shape getTechLayer]
    if {[$layer getRoutingLevel] < $::low_level || [$layer getRoutingLevel] > $::high_level
        || max([$::shape getDX], [$::shape getDY]) < $::shortest} {
      continue
    }
    set dx [expr {max(0, [$::shape xMin] - $x, $x - [$::shape xMax])}]
    set dy [expr {max(0, [$::shape yMin] - $y, $y - [$::shape yMax])}]
    if {![llength $nearest] || $dx + $dy < [lindex $nearest 0]} {
      set nearest [list [expr {$dx + $dy}] [list $layer [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]]
    }
  }
  return $nearest
}

set groups {}
dict for {name pins} $joins {
  set net [$block findNet $name]
  foreach entry $pins {
    lassign $entry owner pin
    if {$owner eq "PIN"} {
      set term [$block findBTerm $pin]
    } else {
      set inst [$block findInst $owner]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    }
    if {$term eq "NULL" || [$term getNet] ne $net} {
      fail "the pin $owner/$pin to join is not on $name"
    }
    set box [$term getBBox]
    set nearest [nearest_segment $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {![llength $nearest]} {
      fail "kept net $name has no wire on $low to $high to join $owner/$pin to"
    }
    lassign $nearest distance segment
    dict lappend groups [list $name $segment] $term
    puts [format "join %s/%s to %s on %s, %.2f um away" $owner $pin $name [[lindex $segment 0] getName] \
      [expr {$distance / double($units)}]]
  }
}

# A wire's via shape is a technology via or a via of the block
proc shape_via {shape} {
  set via [$shape getTechVia]
  expr {$via ne "NULL" ? $via : [$shape getVia]}
}

# The kept net's own vias stay held at the segment's ends, and on the
# scratch design they belong to another net than the block pin. Each pin is
# therefore drawn short of those vias by the layer's spacing. A pin that
# overlaps them makes the router redraw it in pieces with patches between,
# and a pin that abuts them lets it set a cut beside the held one.
proc clear_of_vias {net segment} {
  lassign $segment layer x1 y1 x2 y2
  set gap [$layer getSpacing]
  $::iterator begin [$net getWire]
  while {[$::iterator next $::shape]} {
    if {![$::shape isVia]} {
      continue
    }
    lassign [$::shape getViaXY] x y
    set via [shape_via $::shape]
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      set low_x [expr {$x + [$box xMin]}]
      set high_x [expr {$x + [$box xMax]}]
      set low_y [expr {$y + [$box yMin]}]
      set high_y [expr {$y + [$box yMax]}]
      if {$high_x < $x1 || $low_x > $x2 || $high_y < $y1 || $low_y > $y2} {
        continue
      }
      if {$x2 - $x1 >= $y2 - $y1} {
        if {2 * $x < $x1 + $x2} {
          set x1 [expr {max($x1, $high_x + $gap)}]
        } else {
          set x2 [expr {min($x2, $low_x - $gap)}]
        }
      } elseif {2 * $y < $y1 + $y2} {
        set y1 [expr {max($y1, $high_y + $gap)}]
      } else {
        set y2 [expr {min($y2, $low_y - $gap)}]
      }
    }
  }
  if {$x2 - $x1 < [$layer getWidth] || $y2 - $y1 < [$layer getWidth]} {
    fail "the segment of [$net getName] on [$layer getName] at ($x1 $y1) has no room for a pin between its vias"
  }
  return [list $layer $x1 $y1 $x2 $y2]
}

set parts {}
set anchors {}
set pin_boxes {}
set part_count 0
dict for {key terms} $groups {
  lassign $key name segment
  incr part_count
  set part_name eco_join_$part_count
  while {[$block findNet $part_name] ne "NULL" || [$block findBTerm $part_name] ne "NULL"} {
    incr part_count
    set part_name eco_join_$part_count
  }
  set part [odb::dbNet_create $block $part_name]
  foreach term $terms {
    $term disconnect
    $term connect $part
  }
  set pin [clear_of_vias [$block findNet $name] $segment]
  set anchor [odb::dbBTerm_create $part $part_name]
  $anchor setIoType INPUT
  set bpin [odb::dbBPin_create $anchor]
  odb::dbBox_create $bpin {*}$pin
  $bpin setPlacementStatus PLACED
  dict set parts $part_name $name
  lassign $segment layer x1 y1 x2 y2
  dict set pin_boxes $part_name [list $x1 $y1 $x2 $y2]
  dict lappend anchors $name [list [$layer getName] $x1 $y1 $x2 $y2]
}
set channel [open ${base}_joins.txt w]
foreach name [dict keys $joins] {
  puts $channel [concat [list $name] [lmap {part net} $parts {expr {$net eq $name ? $part : [continue]}}]]
}
close $channel
set routed [lsort [concat [lmap name $touched {expr {[dict exists $joins $name] ? [continue] : $name}}] \
  [dict keys $parts]]]

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $routed [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [shape_via $shape]
        odb::dbSBox_create $special $via $x $y NONE
      } elseif {![dict exists $anchors [$net getName]] || [list [[$shape getTechLayer] getName] [$shape xMin] \
          [$shape yMin] [$shape xMax] [$shape yMax]] ni [dict get $anchors [$net getName]]} {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held $held nets as special wiring, routing [llength $routed]"

# The router leaves the routing layers to reach a block pin, so the layers
# above them are shut off around each join, 1 um beyond its pins and segment
set upper {}
foreach layer [$tech getLayers] {
  if {([$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $high_level)
      || ([$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL"
          && [[$layer getLowerLayer] getRoutingLevel] >= $high_level)} {
    lappend upper $layer
  }
}
set reach [expr {round(1.0 * $units)}]
dict for {part_name name} $parts {
  lassign [dict get $pin_boxes $part_name] x1 y1 x2 y2
  foreach iterm [[$block findNet $part_name] getITerms] {
    set box [$iterm getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  foreach layer $upper {
    odb::dbObstruction_create $block $layer [expr {$x1 - $reach}] [expr {$y1 - $reach}] \
      [expr {$x2 + $reach}] [expr {$y2 + $reach}]
  }
}

# ROUTE
set_global_routing_layer_adjustment $::env(ECO_ROUTING_LAYERS) $layer_adjustment
set congestion ${base}_congestion.rpt
file delete $congestion
if {[catch {global_route -congestion_report_file $congestion} message]} {
  fail "global route of the touched nets stopped: $message"
}
if {[file exists $congestion]} {
  set channel [open $congestion]
  set overflow [regexp -all -line {congestion:\d+} [read $channel]]
  close $channel
  if {$overflow} {
    fail "global route of the touched nets overflows in $overflow places, see $congestion"
  }
}
set route_start [clock milliseconds]
set markers ${base}_route_drc.rpt
if {[catch {detailed_route -output_drc $markers -verbose 1} message]} {
  fail "detailed route of the touched nets stopped: $message"
}
set route_time [expr {([clock milliseconds] - $route_start) / 1000.0}]

# A marker counts where a routed net is among its sources. Left to the rule
# check of the whole layout in the database are those between held wires and
# the shut-off layers, between a join and its own net, and between a join's
# block pin, 0.1 um round, and held wires: the scratch design alone cuts
# the joined segment out of its net's metal, so its ends and sides there
# face other nets as they never do in the layout.
proc inside_pin {part bbox} {
  lassign [dict get $::pin_boxes $part] x1 y1 x2 y2
  lassign [lmap value $bbox {expr {$value * $::units}}] low_x low_y high_x high_y
  set round [expr {0.1 * $::units}]
  expr {$low_x >= $x1 - $round && $low_y >= $y1 - $round && $high_x <= $x2 + $round && $high_y <= $y2 + $round}
}

proc marker_kind {names bbox} {
  set routed {}
  set joins {}
  foreach name $names {
    if {[dict exists $::parts $name]} {
      lappend joins $name
    } elseif {[lsearch -exact -sorted $::routed $name] >= 0} {
      lappend routed $name
    }
  }
  if {[llength $routed] || ![llength $joins]} {
    return [expr {[llength $routed] ? "routed" : "held"}]
  }
  if {[llength $joins] == 1 && [llength $names] > 1} {
    set part [lindex $joins 0]
    set others [lsearch -all -inline -not -exact $names $part]
    if {[lsort -unique $others] eq [list [dict get $::parts $part]]} {
      return held
    }
    if {[llength $bbox] && [inside_pin $part $bbox]} {
      return held
    }
  }
  return routed
}

set channel [open $markers]
set kinds {}
set names {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*violation type:} $line]} {
    lappend kinds routed
    set names {}
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set names [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    lset kinds end [marker_kind $names {}]
  } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]
            && [llength $kinds]} {
    lset kinds end [marker_kind $names [list $x1 $y1 $x2 $y2]]
  }
}
close $channel
set violations [llength [lsearch -all -exact $kinds routed]]
set scratch_only [llength [lsearch -all -exact $kinds held]]
set faults [wiring_faults]
set router_def ${base}_router.def
write_def $router_def

# SPLICE
# Only the touched nets' statements are taken from the router's DEF, into a
# copy of the input; the check then holds every other part of the copy to
# the input.
set status [catch {
  exec python3 $flow_dir/eco_def.py splice --source $::env(ECO_DEF_IN) --routed $router_def \
    --nets $::env(ECO_NETS) --joins ${base}_joins.txt --out $::env(ECO_DEF_OUT)
} splice_report]
regsub {\n?child process exited abnormally$} $splice_report {} splice_report
set total_time [expr {([clock milliseconds] - $start) / 1000.0}]

set report [open ${base}_route.txt w]
puts $report "input $::env(ECO_DEF_IN)"
puts $report "output $::env(ECO_DEF_OUT)"
puts $report $splice_report
puts $report "router violations $violations"
puts $report "router markers left to the rule check of the whole layout $scratch_only"
puts $report "wiring faults $faults"
puts $report [format "detailed route %.1f s" $route_time]
puts $report [format "total %.1f s" $total_time]
close $report
puts $splice_report

# A result that fails is kept for a look under another name
if {($violations || $faults) && [file exists $::env(ECO_DEF_OUT)]} {
  file rename $::env(ECO_DEF_OUT) ${base}_rejected.def
}
if {$violations} {
  fail "$violations router violations, see $markers"
}
if {$faults} {
  fail "$faults wiring faults on the touched nets"
}
if {$status} {
  fail "the spliced DEF does not hold the input, see ${base}_route.txt"
}
