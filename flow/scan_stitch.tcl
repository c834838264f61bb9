# Every scan flop goes into one of the chains by location. The flops are cut
# into vertical strips of equal count, west to east, one per chain, and each
# strip is walked in an even number of columns, up and down, so that the chain
# ends on the outer edge where its ports are. SDFH has only QN, so the chain
# inverts at every flop.
set columns 4

# A level whose ports are all on its west edge sets scan_bands to horizontal.
# The flops are then cut into bands, south to north, and each band is walked
# east and back west, so that every chain ends next to its ports.
set along 0
if {[info exists scan_bands] && $scan_bands eq "horizontal"} {
  set along 1
}
set across [expr {1 - $along}]

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    fail "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

# Remove the logic that drove a port before the chain took it over
proc sweep {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
      return
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend flops [concat [centre $inst] $inst]
  }
}
set chains [llength $scan_ports]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
if {$per_chain > $scan_chain_limit} {
  fail "[llength $flops] flops need chains of $per_chain, over the limit of $scan_chain_limit"
}

set flops [lsort -integer -index $along $flops]
set report [open $build/reports/4_scan.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port_index [lindex $scan_ports $chain]
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set per_column [expr {int(ceil([llength $strip] / double($columns)))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $strip [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    if {$column % 2} {
      lappend order {*}[lsort -integer -decreasing -index $across $part]
    } else {
      lappend order {*}[lsort -integer -increasing -index $across $part]
    }
  }

  set net [port_net "scan_in\[$port_index\]"]
  set length 0
  set previous {}
  foreach flop $order {
    lassign $flop x y inst
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $net
    }
    if {[llength $previous]} {
      lassign $previous last_x last_y
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set previous [list $x $y]
  }

  set port [$block findBTerm "scan_out\[$port_index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    sweep $old
  }
  $port connect $net
  puts $report [format "chain %d  flops %4d  links_um %8.1f" $port_index [llength $order] \
    [expr {$length / double([$block getDbUnitsPerMicron])}]]
}
close $report
puts "scan: [llength $flops] flops in $chains chains"
