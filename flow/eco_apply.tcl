source [file join [file dirname [info script]] common.tcl]
read_libraries
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# BASE CELLS
# A metal-only change rewires cells that are already placed. Every cell of the
# base keeps its name, master, place and orientation, which is checked after
# the edits.
proc cell_table {} {
  set table {}
  foreach inst [$::block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $table
}
set cells_before [cell_table]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  lsort $pins
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "the edits name net $name, which the base lacks"
  }
  return $net
}

proc find_pin {inst pin} {
  if {$inst eq "PIN"} {
    set port [$::block findBTerm $pin]
    if {$port eq "NULL"} {
      fail "the edits name port $pin, which the base lacks"
    }
    return $port
  }
  set cell [$::block findInst $inst]
  if {$cell eq "NULL"} {
    fail "the edits name cell $inst, which the base lacks"
  }
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "cell $inst has no pin $pin"
  }
  return $iterm
}

# EDITS
# Each net whose pins change is touched. Spares and their ties are
# dont_touch, which the database holds against any edit, so it is lifted
# while the edits are made and set again after.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
}
set touched {}
set before {}
set channel [open $::env(ECO_EDITS)]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      if {[$block findNet [lindex $words 1]] ne "NULL"} {
        fail "line $number: net [lindex $words 1] is in the base already"
      }
      dict set before [lindex $words 1] {}
      odb::dbNet_create $block [lindex $words 1]
      dict set touched [lindex $words 1] 1
    }
    connect {
      lassign $words verb inst pin name
      set net [find_net $name]
      if {![dict exists $before $name]} {
        dict set before $name [net_pins $net]
      }
      [find_pin $inst $pin] connect $net
      dict set touched $name 1
    }
    disconnect {
      lassign $words verb inst pin
      set item [find_pin $inst $pin]
      set net [$item getNet]
      if {$net eq "NULL"} {
        fail "line $number: $inst/$pin is on no net"
      }
      if {![dict exists $before [$net getName]]} {
        dict set before [$net getName] [net_pins $net]
      }
      $item disconnect
      dict set touched [$net getName] 1
    }
    default {
      fail "line $number of $::env(ECO_EDITS) is no edit: $line"
    }
  }
}
close $channel

foreach object $held {
  $object setDoNotTouch 1
}

if {[cell_table] ne $cells_before} {
  fail "the edits would move, change or remove a cell of the base"
}

# A net that ends with the pins it had is not touched
set changed_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [dict get $before $name] ne [net_pins $net]} {
    lappend changed_nets $name
  }
}

# KEPT WIRING
# With ECO_KEEP_WIRING set, a routed net keeps its wire and only its new pins
# are joined to that wire on the ECO's routing layers, so its upper layers
# stay as they are. A net that loses pins is trimmed first: the branches
# that led only to those pins go (eco_def.py trim), and a net that can't be
# trimmed so is routed again whole.
set tech [[ord::get_db] getTech]
lassign [split $::env(ECO_ROUTING_LAYERS) -] low high
set low_level [[$tech findLayer $low] getRoutingLevel]
set top_level [[$tech findLayer $high] getRoutingLevel]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]

# A new pin is joined to a segment of the old wire on the ECO's routing
# layers, and the router passes over those under 0.3 um, so a net with none
# longer is routed again whole
set shortest [expr {round(0.3 * [$block getDbUnitsPerMicron])}]

proc joinable {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  $::iterator begin $wire
  while {[$::iterator next $::shape]} {
    if {![$::shape isVia]} {
      set level [[$::shape getTechLayer] getRoutingLevel]
      if {$level >= $::low_level && $level <= $::top_level
          && max([$::shape getDX], [$::shape getDY]) >= $::shortest} {
        return 1
      }
    }
  }
  return 0
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Each shape of a pin as its layer and box, for the trim
proc pin_shapes {pin} {
  set split [string last / $pin]
  set owner [string range $pin 0 [expr {$split - 1}]]
  set name [string range $pin [expr {$split + 1}] end]
  set shapes {}
  if {$owner eq "PIN"} {
    foreach bpin [[$::block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $shapes
  }
  set inst [$::block findInst $owner]
  set transform [$inst getTransform]
  foreach mpin [[[$inst findITerm $name] getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

set kept {}
set trims {}
set keep [expr {[info exists ::env(ECO_KEEP_WIRING)] && $::env(ECO_KEEP_WIRING)}]
foreach name $changed_nets {
  set net [$block findNet $name]
  set pins [net_pins $net]
  set old [dict get $before $name]
  set lost [lmap pin $old {expr {$pin in $pins ? [continue] : $pin}}]
  set gained [lmap pin $pins {expr {$pin in $old ? [continue] : $pin}}]
  if {!$keep || [$net isSpecial] || ![joinable $net] || ![loads $net]} {
    continue
  }
  dict set kept $name $gained
  if {[llength $lost]} {
    foreach pin $old {
      foreach pin_shape [pin_shapes $pin] {
        dict lappend trims $name [concat [expr {$pin in $lost ? "lost" : "kept"}] [list $pin] $pin_shape]
      }
    }
  }
}

# A touched net that is left with a driver and no load goes, with its wire:
# the old net of a port that now has another driver would otherwise keep the
# port's name and fight it.
set report [open $::env(ECO_NETS) w]
set joins [open [file rootname $::env(ECO_NETS)]_joins.txt w]
set channel [open [file rootname $::env(ECO_NETS)]_trims.txt w]
dict for {name pins} $trims {
  foreach pin $pins {
    puts $channel "$name $pin"
  }
}
close $channel
set rerouted 0
set joined 0
set removed 0
foreach name $changed_nets {
  set net [$block findNet $name]
  if {![loads $net]} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    puts "ECO: net $name has no load left and is removed"
    incr removed
    continue
  }
  if {[$net isSpecial]} {
    fail "the edits touch special net $name"
  }
  if {[$net getSigType] eq "CLOCK"} {
    fail "the edits touch clock net $name"
  }
  puts $report $name
  if {[dict exists $kept $name]} {
    if {![llength [dict get $kept $name]]} {
      puts $joins $name
    }
    foreach pin [dict get $kept $name] {
      set split [string last / $pin]
      puts $joins "$name [string range $pin 0 [expr {$split - 1}]] [string range $pin [expr {$split + 1}] end]"
    }
    incr joined
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
close $report
close $joins
puts "ECO: [expr {$rerouted + $joined}] nets touched, $rerouted routed again whole, $joined keep their wiring\
  ([dict size $trims] to be trimmed), $removed removed"
write_def $::env(ECO_DEF_IN)
