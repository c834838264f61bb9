read_db $::env(ECO_EDIT_DB)
set block [ord::get_db_block]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc distance {iterm other} {
  lassign [pin_xy $iterm] x1 y1
  lassign [pin_xy $other] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}]
}

proc plain_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# CANDIDATES
# Inputs of combinational cells on nets that keep two pins or more after the move
set inputs {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|TAP|FILL|BUF|INV|HB)} $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [plain_net $net]
        && [llength [$net getITerms]] >= 3 && [llength [$net getITerms]] <= 8} {
      lappend inputs $iterm
    }
  }
}

set drivers {}
set unloaded {}
foreach net [$block getNets] {
  if {![plain_net $net]} {
    continue
  }
  set source [driver $net]
  if {$source eq ""} {
    continue
  }
  if {[llength [$net getITerms]] == 1} {
    lappend unloaded $source
  } elseif {[llength [$net getITerms]] <= 8} {
    lappend drivers $source
  }
}

# EDITS
# Each edit takes a cell and nets of its own
set touched {}
set edited {}
proc free {iterm} {
  return [expr {[lsearch -exact $::touched [[$iterm getNet] getName]] < 0
                && [lsearch -exact $::edited [[$iterm getInst] getName]] < 0}]
}

proc move {iterm target} {
  set old [$iterm getNet]
  set new [$target getNet]
  puts "move [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old getName] to [$new getName],\
    driver [[$target getInst] getName] at [format %.1f [distance $iterm $target]] um"
  lappend ::touched [$old getName] [$new getName]
  dict lappend ::gained [$new getName] "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  lappend ::lost [$old getName]
  lappend ::edited [[$iterm getInst] getName]
  $iterm disconnect
  $iterm connect $new
}

# Sources are looked up in squares as wide as the longest move
proc squares {sources size} {
  set grid {}
  foreach source $sources {
    lassign [pin_xy $source] x y
    dict lappend grid [expr {$x / ($size * 1000)}],[expr {$y / ($size * 1000)}] $source
  }
  return $grid
}

proc near {grid size iterm} {
  lassign [pin_xy $iterm] x y
  set column [expr {$x / ($size * 1000)}]
  set row [expr {$y / ($size * 1000)}]
  set found {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {[dict exists $grid $key]} {
        lappend found {*}[dict get $grid $key]
      }
    }
  }
  return $found
}

proc move_near {sources low high count} {
  set grid [squares $sources $high]
  foreach iterm $::inputs {
    if {$count == 0} {
      return
    }
    if {![free $iterm]} {
      continue
    }
    foreach target [near $grid $high $iterm] {
      if {[$target getInst] ne [$iterm getInst] && [$target getNet] ne [$iterm getNet] && [free $target]} {
        set length [distance $iterm $target]
        if {$length >= $low && $length <= $high} {
          move $iterm $target
          incr count -1
          break
        }
      }
    }
  }
  if {$count > 0} {
    error "no input pin with a driver $low to $high um away"
  }
}

# ECO_EDIT short moves two pins to nets driven 2 to 6 um away and one onto an
# unloaded output, long moves one pin onto an unloaded output 45 to 55 um
# away, and join makes the moves of short but keeps the wires of the nets
# that only gain a pin
set gained {}
set lost {}
switch $::env(ECO_EDIT) {
  short - join {
    move_near $drivers 2 6 2
    move_near $unloaded 2 6 1
  }
  long {
    move_near $unloaded 45 55 1
  }
}

# OUTPUT
# Every net whose pins changed loses its wires, as the ECO stage expects,
# unless it is to keep them and have its new pins joined
set joins [open [file rootname $::env(ECO_EDIT_NETS)]_joins.txt w]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$::env(ECO_EDIT) eq "join" && $name ni $lost && $wire ne "NULL"} {
    foreach pin [dict get $gained $name] {
      puts $joins "$name $pin"
    }
  } elseif {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $joins

write_def $::env(ECO_EDIT_DEF)
set channel [open $::env(ECO_EDIT_NETS) w]
puts $channel [join $touched \n]
close $channel
puts "touched [llength $touched] nets"
