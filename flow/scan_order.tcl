# Once the clock tree stands, the chains are stitched again along the tree.
# Leaves whose paths part low in the tree form a group, and the groups follow
# the tree's own order, each branch's children from the latest clocked to the
# earliest, so that a link between groups mostly runs into a flop that is
# clocked no later than its launch. Within a group the walk goes by place,
# and each link is priced by its length and by how far its foreseen hold
# slack falls short of the repair's margin, so that hold repair has little to
# pad. The chains keep their count, ports and lengths.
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
set present_links {}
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
    if {[[$object findITerm SI] getNet] eq $net && [llength $flops]} {
      dict set present_links [lindex $flops end] $object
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
# Each flop's path runs from its leaf driver up to the clock port. Arrivals
# are read at the fast corner, where hold binds, as early and late times.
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
    set ::node_pin([$cell getName]) [pin_name $driver]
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

proc clock_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene ff -digits 3 [get_pins [string map {\\ {}} $pin]]
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clock arrival at $pin"
  }
  list $early $late
}

proc node_arrival {node} {
  if {![info exists ::node_arrivals($node)]} {
    set ::node_arrivals($node) [clock_arrival $::node_pin($node)]
  }
  return $::node_arrivals($node)
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set members {}
foreach inst $all_flops {
  set path [clock_path $inst]
  dict lappend members $path $inst
  lassign [clock_arrival "[$inst getName]/CLK"] early($inst) late($inst)
  set arrival($inst) [expr {($early($inst) + $late($inst)) / 2.0}]
  set leaf($inst) $path
  set leaf_id($inst) [lsearch -exact [dict keys $members] $path]
  set position($inst) [location $inst]
}

# GROUPS
# A leaf joins the highest node of its path whose clock arrives at most 40 ps
# before the leaf's flops. Below such a node the derates part a launch's early
# clock from a capture's late one by about 6 ps on the tile, so links may
# cross between its leaves.
set group_depth 40
set groups {}
dict for {path flops} $members {
  set leaf_arrival [mean [lmap inst $flops {set arrival($inst)}]]
  set depth [llength $path]
  for {set index 0} {$index < [llength $path]} {incr index} {
    if {[mean [node_arrival [lindex $path $index]]] >= $leaf_arrival - $group_depth} {
      set depth [expr {$index + 1}]
      break
    }
  }
  dict lappend groups [lrange $path 0 [expr {$depth - 1}]] {*}$flops
}

# TREE ORDER
# Groups follow the tree, each branch's children from the latest clocked to
# the earliest. Children whose mean arrivals lie within 5 ps of the latest
# left are taken nearest first from the last group.
set sibling_window 5
set children {}
set sums {}
set places {}
dict for {group flops} $groups {
  for {set depth 0} {$depth < [llength $group]} {incr depth} {
    set node [lrange $group 0 $depth]
    foreach inst $flops {
      dict lappend sums $node $arrival($inst)
      dict lappend places $node $position($inst)
    }
    if {$depth > 0} {
      set parent [lrange $group 0 [expr {$depth - 1}]]
      if {![dict exists $children $parent] || $node ni [dict get $children $parent]} {
        dict lappend children $parent $node
      }
    }
  }
}

proc centre {points} {
  list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]
}

proc groups_under {node} {
  set parts {}
  if {[dict exists $::groups $node]} {
    set flops [dict get $::groups $node]
    lappend parts [list [mean [lmap inst $flops {set ::arrival($inst)}]] group $node \
      [centre [lmap inst $flops {set ::position($inst)}]]]
  }
  if {[dict exists $::children $node]} {
    foreach child [dict get $::children $node] {
      lappend parts [list [mean [dict get $::sums $child]] branch $child [centre [dict get $::places $child]]]
    }
  }
  set parts [lsort -real -decreasing -index 0 $parts]
  set found {}
  while {[llength $parts]} {
    set latest [lindex $parts 0 0]
    set pick 0
    set reach {}
    for {set index 0} {$index < [llength $parts]} {incr index} {
      lassign [lindex $parts $index] mean_arrival kind child centre
      if {$mean_arrival < $latest - $::sibling_window} {
        break
      }
      set gap [distance $::cursor $centre]
      if {![llength $reach] || $gap < $reach} {
        set reach $gap
        set pick $index
      }
    }
    lassign [lindex $parts $pick] mean_arrival kind child centre
    set parts [lreplace $parts $pick $pick]
    if {$kind eq "group"} {
      lappend found $child
      set ::cursor $centre
    } else {
      lappend found {*}[groups_under $child]
    }
  }
  return $found
}

set cursor [port_location "scan_in\[[lindex $scan_ports 0]\]"]
set roots [lsort -unique [lmap group [dict keys $groups] {lrange $group 0 0}]]
set group_order {}
foreach root $roots {
  lappend group_order {*}[groups_under $root]
}

# CUT
# The tree's order is cut into chains of equal length, and each piece goes to
# the port pair nearest its flops
set sequence {}
foreach group $group_order {
  lappend sequence {*}[lmap inst [dict get $groups $group] {list $group $inst}]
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

set centres [lmap piece $pieces {centre [lmap entry $piece {set position([lindex $entry 1])}]}]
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

# HOLD FORECAST
# The skew of a link is the hold check's clock part: the launch's early and
# the capture's late arrival, each counted from the node where their paths
# part. A flop's clearance, what its clock-to-output leaves over the check, is
# its present link's hold slack less that link's skew, and a new link's slack
# is foreseen as the clearance plus the new skew. A flop without a direct
# link as stitched takes the median clearance.
proc skew {launch capture} {
  set key "$::leaf_id($launch) $::leaf_id($capture)"
  if {![info exists ::parting($key)]} {
    set node ""
    foreach launch_node $::leaf($launch) capture_node $::leaf($capture) {
      if {$launch_node ne $capture_node} {
        break
      }
      set node $launch_node
    }
    set ::parting($key) [expr {$node eq "" ? {0 0} : [node_arrival $node]}]
  }
  lassign $::parting($key) node_early node_late
  expr {($::early($launch) - $node_early) - ($::late($capture) - $node_late)}
}

set clearances {}
dict for {launch capture} $present_links {
  set slack [get_property [get_pins [string map {\\ {}} [$capture getName]]/SI] slack_min]
  if {[string is double -strict $slack]} {
    set clearance($launch) [expr {$slack - [skew $launch $capture]}]
    lappend clearances $clearance($launch)
  }
}
if {![llength $clearances]} {
  fail "no hold slack on any scan link as stitched"
}
set typical_clearance [lindex [lsort -real $clearances] [expr {[llength $clearances] / 2}]]
foreach inst $all_flops {
  if {![info exists clearance($inst)]} {
    set clearance($inst) $typical_clearance
  }
}

# A link is priced by its length in um, and one foreseen under the repair's
# hold margin plus 1 ps adds 1 um for each ps it falls short. A delay cell
# pads about 13 ps at FF, so a link that needs one weighs about 13 um more.
set hold_target [expr {$hold_margin + 1}]
set hold_weight 1.0
proc foreseen_slack {launch capture} {
  expr {$::clearance($launch) + [skew $launch $capture]}
}

proc link_cost {from to} {
  set key "$from $to"
  if {![info exists ::link_costs($key)]} {
    set cost [expr {[distance $::position($from) $::position($to)] / double($::dbu)}]
    if {[info exists ::clearance($from)] && [info exists ::clearance($to)]} {
      set short [expr {$::hold_target - [foreseen_slack $from $to]}]
      if {$short > 0} {
        set cost [expr {$cost + $::hold_weight * $short}]
      }
    }
    set ::link_costs($key) $cost
  }
  return $::link_costs($key)
}

# WALK
# Within a group the walk takes the cheapest flop next. That leaves a few
# flops behind that lie far from the rest, so stretches of the group are then
# reversed and single flops moved wherever the walk gets cheaper, the links
# into the next group included.
proc walk {start entries finish} {
  set order [list $start]
  set blocks {}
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
    lappend blocks [llength $order] [expr {[llength $order] + [llength $left] - 1}]
    while {[llength $left]} {
      set previous [lindex $order end]
      set pick 0
      set reach {}
      for {set index 0} {$index < [llength $left]} {incr index} {
        set cost [link_cost $previous [lindex $left $index]]
        if {![llength $reach] || $cost < $reach} {
          set reach $cost
          set pick $index
        }
      }
      lappend order [lindex $left $pick]
      set left [lreplace $left $pick $pick]
    }
    set entries $rest
  }
  lappend order $finish
  for {set pass 0} {$pass < 20} {incr pass} {
    set changed 0
    foreach {first last} $blocks {
      incr changed [reverse_stretches order $first $last]
      incr changed [move_flops order $first $last]
    }
    if {!$changed} {
      break
    }
  }
  return $order
}

proc reverse_stretches {name first last} {
  upvar 1 $name order
  set changed 0
  for {set i $first} {$i < $last} {incr i} {
    set before [lindex $order [expr {$i - 1}]]
    set head [lindex $order $i]
    set entry [link_cost $before $head]
    set forward 0.0
    set backward 0.0
    for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
      set tail [lindex $order $j]
      set after [lindex $order [expr {$j + 1}]]
      set inner [lindex $order [expr {$j - 1}]]
      set forward [expr {$forward + [link_cost $inner $tail]}]
      set backward [expr {$backward + [link_cost $tail $inner]}]
      set old [expr {$entry + [link_cost $tail $after] + $forward}]
      set new [expr {[link_cost $before $tail] + [link_cost $head $after] + $backward}]
      if {$new < $old - 1e-6} {
        set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
        incr changed
        break
      }
    }
  }
  return $changed
}

proc move_flops {name first last} {
  upvar 1 $name order
  set changed 0
  for {set i $first} {$i <= $last} {incr i} {
    set flop [lindex $order $i]
    set before [lindex $order [expr {$i - 1}]]
    set after [lindex $order [expr {$i + 1}]]
    set saved [expr {[link_cost $before $flop] + [link_cost $flop $after] - [link_cost $before $after]}]
    set pick ""
    set gain 1e-6
    for {set j [expr {$first - 1}]} {$j <= $last} {incr j} {
      if {$j == $i || $j == $i - 1} {
        continue
      }
      set left [lindex $order $j]
      set right [lindex $order [expr {$j + 1}]]
      set added [expr {[link_cost $left $flop] + [link_cost $flop $right] - [link_cost $left $right]}]
      if {$saved - $added > $gain} {
        set gain [expr {$saved - $added}]
        set pick $j
      }
    }
    if {$pick ne ""} {
      set order [lreplace $order $i $i]
      if {$pick > $i} {
        incr pick -1
      }
      set order [linsert $order [expr {$pick + 1}] $flop]
      incr changed
    }
  }
  return $changed
}

# STITCH
# Each scan input now comes straight from the previous flop, so buffers that
# only drove a link are removed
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
set foreseen_short 0
set freed {}
foreach port_index $scan_ports piece [lindex $best 1] {
  set chain [dict get $chains $port_index]
  set in_port "scan_in\[$port_index\]"
  set out_port "scan_out\[$port_index\]"
  set in [port_location $in_port]
  set out [port_location $out_port]
  set before [chain_length $in [dict get $chain flops] $out]

  set position($in_port) $in
  set position($out_port) $out
  set order [lrange [walk $in_port [lindex $pieces $piece] $out_port] 1 end-1]
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    if {[foreseen_slack $launch $capture] < $hold_margin} {
      incr foreseen_short
    }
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
puts $report "\nlinks foreseen under the hold margin: $foreseen_short"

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
puts [format "scan order: %d flops in %d chains, links %.0f um before, %.0f um after, %d foreseen under the hold margin" \
  $total $count $before_total $after_total $foreseen_short]
