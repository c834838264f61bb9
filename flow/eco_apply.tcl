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
# Each net whose pins change is touched, and is routed again in full. Spares
# and their ties are dont_touch, which the database holds against any edit,
# so it is lifted while the edits are made and set again after.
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

# LAYERS
# A touched net is routed again whole, so the layers of its old wiring change,
# and so do the ECO's own routing layers and their vias down to the pins. The
# others are held, and their list is written for the ECO's frozen check.
set tech [[ord::get_db] getTech]
lassign [split $::env(ECO_ROUTING_LAYERS) -] low high
set top_level [[$tech findLayer $high] getRoutingLevel]
set changed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend changed [$layer getName]
  }
  if {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" &&
      [[$layer getLowerLayer] getRoutingLevel] < $top_level} {
    lappend changed [$layer getName]
  }
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      foreach box [$via getBoxes] {
        lappend changed [[$box getTechLayer] getName]
      }
    } else {
      lappend changed [[$shape getTechLayer] getName]
    }
  }
}
set held {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $changed} {
    lappend held "\"[$layer getName]\""
  }
}
set channel [open [file dirname $::env(ECO_NETS)]/held_layers.txt w]
puts $channel "\[[join $held {, }]\]"
close $channel
puts "ECO: layers held [join $held { }]"

# A touched net that is left with a driver and no load goes, with its wire:
# the old net of a port that now has another driver would otherwise keep the
# port's name and fight it.
set report [open $::env(ECO_NETS) w]
set rerouted 0
set removed 0
foreach name $changed_nets {
  set net [$block findNet $name]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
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
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report $name
  incr rerouted
}
close $report
puts "ECO: $rerouted nets touched, $removed removed"
write_def $::env(ECO_DEF_IN)
