# Once the clock tree stands, the chains are stitched again in the order of
# the tree. Neighbours in a chain then share a leaf where they can, so that a
# link's launch and capture clocks part only after the leaf, and hold repair
# has little to pad. Leaves follow each other in the tree's own order, each
# branch's children from the latest clocked to the earliest, so that a link
# between two leaves mostly runs into a flop that is clocked no later than
# its launch. The chains keep their count, ports and lengths.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SI] ne "NULL"}
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_location {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    fail "no port $name"
  }
  set box [$port getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The chain's next flop from a net, through the buffers that repair put on
# the link, or the scan output port
proc next_in_chain {net port} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set found [next_in_chain [[$inst findITerm Y] getNet] $port]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc pin_name {pin} {
  if {[catch {$pin getInst} inst]} {
    return [$pin getName]
  }
  return "[$inst getName]/[[$pin getMTerm] getName]"
}

# The cell or port that drives a net, through any buffers
proc source_of {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    if {![is_buffer [$driver getInst]]} {
      return [pin_name $driver]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Every input but the scan inputs and the scan outputs' own paths must keep
# its source, so the function stays as synthesized
proc sources_of_inputs {} {
  set found {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || [$iterm getNet] eq "NULL"} {
        continue
      }
      dict set found [pin_name $iterm] [source_of [$iterm getNet]]
    }
  }
  return $found
}

# CHAINS AS STITCHED
set chains {}
set moved_pins {}
set total 0
foreach port_index $scan_ports {
  set in_port "scan_in\[$port_index\]"
  set out_port "scan_out\[$port_index\]"
  set net [[$block findBTerm $in_port] getNet]
  set flops {}
  set head ""
  while {1} {
    set found [next_in_chain $net $out_port]
    if {![llength $found]} {
      fail "chain $port_index breaks after [llength $flops] flops"
    }
    lassign $found kind object
    if {$kind eq "port"} {
      break
    }
    if {$head eq ""} {
      set head [[$object findITerm SI] getNet]
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  # The tail is the pin that leads to the port alone. A buffer that also
  # drives logic stays on the old flop, and the port's own path moves.
  set tail [[$block findBTerm $out_port] getNet]
  set tail_pin [$block findBTerm $out_port]
  while {[load_count $tail] == 1} {
    set driver [net_driver $tail]
    if {$driver eq "" || [scan_flop [$driver getInst]]} {
      break
    }
    set tail_pin [[$driver getInst] findITerm A]
    set tail [$tail_pin getNet]
    lappend moved_pins [pin_name $tail_pin]
  }
  dict set chains $port_index [dict create flops $flops head $head tail_pin $tail_pin]
  incr total [llength $flops]
}
set all_flops {}
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      fail "[$inst getName] is a [[$inst getMaster] getName], and the order knows only rising-edge flops"
    }
    lappend all_flops $inst
  }
}
if {$total != [llength $all_flops]} {
  fail "the chains hold $total flops of [llength $all_flops]"
}

# CLOCK PATHS
# Each flop's path runs from its leaf driver up to the clock port, and its
# clock arrives at the fast corner, where hold binds
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return $path
    }
    set cell [$driver getInst]
    set path [linsert $path 0 [$cell getName]]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} {
      return $path
    }
    set net [$input getNet]
  }
}

proc clock_arrival {inst} {
  set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
  with_output_to_variable text {
    report_arrival -scene ff -digits 3 $pin
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clock arrival at [$inst getName]"
  }
  expr {($early + $late) / 2.0}
}

# TREE ORDER
# A node of the tree is its path from the root. Flops hang on the node of
# their leaf driver, and children are visited latest first.
set children {}
set members {}
set arrivals {}
foreach inst $all_flops {
  set path [clock_path $inst]
  dict lappend members $path $inst
  set arrival [clock_arrival $inst]
  dict set arrivals $inst $arrival
  for {set depth 0} {$depth < [llength $path]} {incr depth} {
    set node [lrange $path 0 $depth]
    dict lappend sums $node $arrival
    if {$depth > 0} {
      set parent [lrange $path 0 [expr {$depth - 1}]]
      if {![dict exists $children $parent] || $node ni [dict get $children $parent]} {
        dict lappend children $parent $node
      }
    }
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc groups_under {node} {
  set parts {}
  if {[dict exists $::members $node]} {
    lappend parts [list [mean [lmap inst [dict get $::members $node] {dict get $::arrivals $inst}]] [list $node]]
  }
  if {[dict exists $::children $node]} {
    foreach child [dict get $::children $node] {
      lappend parts [list [mean [dict get $::sums $child]] [groups_under $child]]
    }
  }
  set groups {}
  foreach part [lsort -real -decreasing -index 0 $parts] {
    lappend groups {*}[lindex $part 1]
  }
  return $groups
}

set roots [lsort -unique [lmap path [dict keys $members] {lrange $path 0 0}]]
set groups {}
foreach root $roots {
  lappend groups {*}[groups_under $root]
}

# CUT
# The tree's order is cut into chains of equal length, and each piece goes to
# the port pair nearest its flops
set sequence {}
foreach group $groups {
  lappend sequence {*}[lmap inst [dict get $members $group] {list $group $inst}]
}
set count [llength $scan_ports]
set pieces {}
set start 0
for {set piece 0} {$piece < $count} {incr piece} {
  set size [expr {([llength $sequence] * ($piece + 1)) / $count - ([llength $sequence] * $piece) / $count}]
  if {$size > $scan_chain_limit} {
    fail "a chain of $size flops exceeds the limit of $scan_chain_limit"
  }
  lappend pieces [lrange $sequence $start [expr {$start + $size - 1}]]
  incr start $size
}

proc piece_centre {piece} {
  set x 0.0
  set y 0.0
  foreach entry $piece {
    lassign [location [lindex $entry 1]] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  list [expr {$x / [llength $piece]}] [expr {$y / [llength $piece]}]
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

set centres [lmap piece $pieces {piece_centre $piece}]
set ports {}
foreach port_index $scan_ports {
  set in [port_location "scan_in\[$port_index\]"]
  set out [port_location "scan_out\[$port_index\]"]
  lappend ports [list [expr {([lindex $in 0] + [lindex $out 0]) / 2}] [expr {([lindex $in 1] + [lindex $out 1]) / 2}]]
}
set best {}
foreach order [permutations [lsearch -all [lrepeat $count x] x]] {
  set cost 0
  foreach piece $order port $ports {
    set cost [expr {$cost + [distance [lindex $centres $piece] $port]}]
  }
  if {![llength $best] || $cost < [lindex $best 0]} {
    set best [list $cost $order]
  }
}

# STITCH
# Within a leaf the walk takes the nearest flop next. Each scan input now
# comes straight from the previous flop, so buffers that only drove a link
# are removed.
proc chain_length {from flops to} {
  set length 0
  set previous $from
  foreach inst $flops {
    set here [location $inst]
    set length [expr {$length + [distance $previous $here]}]
    set previous $here
  }
  expr {($length + [distance $previous $to]) / double($::dbu)}
}

proc sweep_buffers {net} {
  if {[load_count $net]} {
    return
  }
  set driver [net_driver $net]
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      sweep_buffers $input
    }
  } elseif {$driver eq ""} {
    odb::dbNet_destroy $net
  }
}

set inputs_before [sources_of_inputs]
set report [open $build/reports/6_1_scan.txt w]
puts $report [format "%-6s %6s %12s %12s" chain flops before_um after_um]
set before_total 0.0
set after_total 0.0
set freed {}
foreach port_index $scan_ports piece [lindex $best 1] {
  set chain [dict get $chains $port_index]
  set in [port_location "scan_in\[$port_index\]"]
  set out [port_location "scan_out\[$port_index\]"]
  set before [chain_length $in [dict get $chain flops] $out]

  set order {}
  set position $in
  set entries [lindex $pieces $piece]
  while {[llength $entries]} {
    set group [lindex $entries 0 0]
    set left {}
    set rest {}
    foreach entry $entries {
      if {[lindex $entry 0] eq $group} {
        lappend left [lindex $entry 1]
      } else {
        lappend rest $entry
      }
    }
    while {[llength $left]} {
      set nearest 0
      set reach {}
      for {set index 0} {$index < [llength $left]} {incr index} {
        set gap [distance $position [location [lindex $left $index]]]
        if {![llength $reach] || $gap < $reach} {
          set reach $gap
          set nearest $index
        }
      }
      set inst [lindex $left $nearest]
      lappend order $inst
      set position [location $inst]
      set left [lreplace $left $nearest $nearest]
    }
    set entries $rest
  }

  set net [dict get $chain head]
  foreach inst $order {
    set input [$inst findITerm SI]
    set old [$input getNet]
    if {$old ne $net} {
      $input disconnect
      $input connect $net
      lappend freed [$old getName]
    }
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $net
    }
  }
  set tail_pin [dict get $chain tail_pin]
  set old [$tail_pin getNet]
  if {$old ne $net} {
    $tail_pin disconnect
    $tail_pin connect $net
    lappend freed [$old getName]
  }
  dict set chains $port_index order $order
  set after [chain_length $in $order $out]
  set before_total [expr {$before_total + $before}]
  set after_total [expr {$after_total + $after}]
  puts $report [format "%-6s %6d %12.1f %12.1f" $port_index [llength $order] $before $after]
}
foreach name [lsort -unique $freed] {
  set old [$block findNet $name]
  if {$old ne "NULL"} {
    sweep_buffers $old
  }
}
puts $report [format "%-6s %6d %12.1f %12.1f" all $total $before_total $after_total]

set changed 0
dict for {pin source} [sources_of_inputs] {
  if {$pin ni $moved_pins && [dict exists $inputs_before $pin] && [dict get $inputs_before $pin] ne $source} {
    puts "scan order moved $pin from [dict get $inputs_before $pin] to $source"
    incr changed
  }
}
if {$changed} {
  close $report
  fail "the new order changed the source of $changed inputs other than scan inputs"
}
close $report
puts [format "scan order: %d flops in %d chains, links %.0f um before, %.0f um after" \
  $total $count $before_total $after_total]
