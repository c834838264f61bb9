# CLOCK TREE
# Each column of tiles hangs on a tap in the spine. The tree builder times
# through the taps into the tiles with the insertion delay of the tile's
# Liberty, so its trunk along the spine clocks the tiles' registers with the
# top's.
# Only the strongest buffers build the tree. With BUFx4 and BUFx8 among them,
# the builder put weak cells of 22 to 31 ps on long spans of the trunk, and the
# tree was 472 ps deep at SS. With these it is 429 ps, and the hold repair
# adds 3,348 buffers in place of 5,316, since the derates and the skew between
# gated branches count on less of the tree.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_skew_limit 30     ;# ps, tree and routing reserve
# At 893 ps the tree builder keeps the top's registers up to 13 ps after the
# tiles'. That gives time to the column sums from pp_data, the spine's
# tightest paths, and takes it from the j bus, which keeps over 100 ps in the
# tile's first rank, so the balance is held to 15 ps.
set balance_limit 15        ;# ps between the tiles' registers and the top's
set tap_buffer BUFx8_ASAP7_75t_L
set clock_cells_kept 1      ;# the taps stay as placed
set clock_buffer_padding 1  ;# sites

# The SRAMs are clocked ahead of the flops, which takes part of the 50 ps of
# hold that their inputs need. Their inputs had 180 ps of setup to spare.
# Each SRAM's clock gate drives the pin's 25 fF itself, at x4, since a buffer
# after an x1 gate took 10 ps of the lead at FF. The feed buffer from the
# tree to the gate is a BUFx16f, which gave the position banks 4 ps more lead
# than a BUFx8.
set sram_buffer BUFx16f_ASAP7_75t_L
set sram_gate_cell ICGx4_ASAP7_75t_L
set sram_lead 25            ;# ps at FF
set sram_lead_range {15 35} ;# ps at FF, through the gate
set sram_gate_offset 2.5    ;# um from the SRAM's clock pin

# A path from an import port is launched at the mean arrival and captured at
# the register's early arrival, with no common clock path to credit, so the
# front end's frame registers are clocked after their leaf. Their own paths
# onwards have over 170 ps to spare at SS. Each leaf's registers get up to
# import_stages buffers, each sized, until they sit within import_tolerance of
# import_delay after the mean at SS. One BUFx4 for every leaf left them 22 to
# 34 ps after it, and the early ones set the import group's slack. Sign-off
# holds port registers within 44.65 ps of the mean.
set import_skew_buffers {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set import_delay 34         ;# ps at SS
set import_tolerance 4      ;# ps
set import_stages 3

proc clock_port_net {} {
  [[ord::get_db_block] findBTerm clk] getNet
}

proc centre {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The SRAM clock pin behind a clock gate, or an empty string
proc gated_sram_pin {inst} {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

# The tree builder puts the SRAMs on a macro tree of their own, apart from
# the flops that they exchange data with. Each SRAM is clocked through its
# own clock gate, which leaves the clock net while the tree is built and is
# placed beside the SRAM's clock pin.
proc before_clock_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::tile_clock_pins {}
  set ::sram_clock_pins {}
  set ::sram_gates {}
  set ::free_flops {}
  foreach iterm [[clock_port_net] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "lrf_tile"} {
      lappend ::tile_clock_pins $iterm
    } elseif {[$master isBlock]} {
      fail "[$inst getName] is clocked without its clock gate"
    } elseif {[set sram_pin [gated_sram_pin $inst]] ne ""} {
      lappend ::sram_clock_pins $sram_pin
      lappend ::sram_gates $inst
      $iterm disconnect
    } elseif {[$master findMTerm SI] ne "NULL"} {
      lappend ::free_flops $inst
    }
  }
  if {![llength $::tile_clock_pins] || ![llength $::sram_clock_pins] || ![llength $::free_flops]} {
    fail "the clock net lacks tiles, gated SRAMs or ungated flops"
  }

  # SRAM GATES
  foreach iterm $::sram_clock_pins gate $::sram_gates {
    lassign [centre $iterm] x y
    set macro [[$iterm getInst] getBBox]
    set side [expr {$x * $dbu > ([$macro xMin] + [$macro xMax]) / 2 ? 1 : -1}]
    set master [[ord::get_db] findMaster $::sram_gate_cell]
    $gate swapMaster $master
    $gate setLocation [expr {round(($x + $side * $::sram_gate_offset) * $dbu - [$master getWidth] / 2.0)}] \
      [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $gate setPlacementStatus PLACED
  }

  # TAPS
  # Both tiles of a column hang on one tap in the middle of the spine. The
  # tree builder times through the tap into the tiles and balances it with
  # the registers. Left to itself, it once split a column over two leaves.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::tap_buffer]
  set columns {}
  set ys {}
  foreach iterm $::tile_clock_pins {
    lassign [centre $iterm] x y
    dict lappend columns [format %.3f $x] $iterm
    lappend ys $y
  }
  set spine_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set column 0
  foreach x [lsort -real [dict keys $columns]] {
    set tap [odb::dbInst_create $block $master clock_tap_$column]
    $tap setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
      [expr {round($spine_y * $dbu - [$master getHeight] / 2.0)}]
    $tap setPlacementStatus PLACED
    # A net never takes its driver's name, which a netlist reader refuses
    set net [odb::dbNet_create $block clock_tap_wire_$column]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
    foreach iterm [dict get $columns $x] {
      $iterm disconnect
      $iterm connect $net
    }
    [$tap findITerm A] connect [clock_port_net]
    incr column
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "clock net [$net getName] has no driver"
}

# A net that only buffers lead to from the clock port, with no clock gate
proc free_running {net} {
  while {$net ne [clock_port_net]} {
    set cell [driver $net]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 1
}

# TILE INSERTION DELAY
# The tile's Liberty gives its early and late insertion delay by the slew at
# its clock pin. Their midpoint is set against the midway arrival that the
# port budgets count from.
proc liberty_table {text type} {
  set at [string first "timing_type : $type;" $text]
  if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values]} {
    fail "the tile's Liberty has no $type"
  }
  list $template [split $values ,]
}

proc tile_insertion {corner} {
  set file [lsearch -inline $::env(LIBS_[string toupper $corner]) *lrf_tile_$corner.lib]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pin [string range $text [string first {pin("clk")} $text] end]
  lassign [liberty_table $pin min_clock_tree_path] template early
  lassign [liberty_table $pin max_clock_tree_path] template late
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"\)} $text -> slews]} {
    fail "no slew index for the tile's clock tree path"
  }
  list [split $slews ,] $early $late
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 2}]
  for {set index 0} {$index < $last} {incr index} {
    if {$x <= [lindex $xs $index+1]} {
      break
    }
  }
  lassign [lrange $xs $index $index+1] x0 x1
  lassign [lrange $ys $index $index+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc pin_arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# The timer's pin for a pin of the database
proc sta_pin {iterm} {
  get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Mean arrival at the tiles' registers
proc tile_register_arrival {corner} {
  lassign [tile_insertion $corner] slews early late
  set sum 0.0
  foreach iterm $::tile_clock_pins {
    set pin [sta_pin $iterm]
    set slew [get_property $pin slew_max_rise]
    set delay [expr {([interpolate $slews $early $slew] + [interpolate $slews $late $slew]) / 2.0}]
    set sum [expr {$sum + [pin_arrival $pin $corner] + $delay}]
  }
  expr {$sum / [llength $::tile_clock_pins]}
}

# A clock buffer taken out again, its loads back on its input's net
proc remove_clock_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin $scene]}]
  }
  expr {$sum / [llength $pins]}
}

# The SRAM's feed buffer on the output of a driver of the tree, one row from it
# towards the SRAM
proc feed_from {feed parent y} {
  set location [$parent getLocation]
  set height [[$feed getMaster] getHeight]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $feed setLocation [lindex $location 0] [expr {[lindex $location 1] + ($y * $dbu > [lindex $location 1] ? $height : -$height)}]
  $feed setPlacementStatus PLACED
  [$feed findITerm A] disconnect
  [$feed findITerm A] connect [[$parent findITerm Y] getNet]
  estimate_parasitics -placement
}

proc after_clock_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # SRAMS
  # Each SRAM's clock gate is fed from a driver of the tree, through a feed
  # buffer beside that driver above the nearest ungated flop. The feed takes
  # the driver that clocks the SRAM nearest sram_lead ahead of the registers
  # at FF, where hold binds. Hung straight on a leaf, an SRAM was clocked
  # 260 ps late.
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set target [expr {[mean_clock_arrival clk ff] - $::sram_lead}]
  set master [[ord::get_db] findMaster $::sram_buffer]
  set index 0
  foreach iterm $::sram_clock_pins gate $::sram_gates {
    lassign [centre $iterm] x y
    set nearest {}
    foreach flop $::free_flops {
      lassign [centre $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $flop]
      }
    }
    set drivers {}
    set net [[[lindex $nearest 1] findITerm CLK] getNet]
    while {$net ne [clock_port_net]} {
      set net [[[driver $net] findITerm A] getNet]
      if {$net ne [clock_port_net]} {
        lappend drivers [driver $net]
      }
    }

    [[$gate findITerm GCLK] getNet] setSigType CLOCK

    set feed [odb::dbInst_create $block $master clock_sram_feed_$index]
    set wire [odb::dbNet_create $block clock_sram_feed_wire_$index]
    $wire setSigType CLOCK
    [$feed findITerm Y] connect $wire
    [$gate findITerm CLK] connect $wire
    set pin [sta_pin $iterm]
    set best {}
    foreach parent $drivers {
      feed_from $feed $parent $y
      set gap [expr {abs([pin_arrival $pin ff] - $target)}]
      if {![llength $best] || $gap < [lindex $best 0]} {
        set best [list $gap $parent]
      }
    }
    feed_from $feed [lindex $best 1] $y
    puts [format "clock of %s: %.1f ps at ff, %.1f ps at ss, from %s" [get_full_name $pin] \
      [pin_arrival $pin ff] [pin_arrival $pin ss] [[lindex $best 1] getName]]
    incr index
  }
  estimate_parasitics -placement

  # TRUNK
  # Both tiles of a column stay on one net behind their own tap. The tree
  # builder may add buffers behind a tap to delay its column.
  set taps {}
  foreach iterm $::tile_clock_pins {
    lassign [centre $iterm] x y
    dict lappend taps [format %.3f $x] [$iterm getNet]
  }
  set found {}
  dict for {x nets} $taps {
    set nets [lsort -unique $nets]
    set tap [driver [lindex $nets 0]]
    while {![string match clock_tap_* [$tap getName]] && [$tap findITerm A] ne "NULL"} {
      set tap [driver [[$tap findITerm A] getNet]]
    }
    if {[llength $nets] != 1 || ![string match clock_tap_* [$tap getName]] || [$tap getName] in $found} {
      fail "the tiles of the column at x = $x um are not on one tap of their own"
    }
    lappend found [$tap getName]
  }

  # IMPORT REGISTERS
  set target [expr {[mean_clock_arrival clk ss] + $::import_delay}]
  set ports [get_ports {imp_valid imp_type[*] imp_data[*]}]
  set leaves {}
  foreach pin [get_fanout -from $ports -endpoints_only] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {![string match u_front_end.* $name] || ![get_property [get_lib_cells -of_objects $inst] is_sequential]} {
      continue
    }
    set register [$block findInst [string map {\\ {}} $name]]
    set clock [$register findITerm CLK]
    if {[free_running [$clock getNet]]} {
      set kind [expr {[[$register getMaster] findMTerm SI] ne "NULL" ? "flops" : "gates"}]
      dict lappend leaves [list [[$clock getNet] getName] $kind] [get_pins [get_full_name $inst]/CLK]
    }
  }
  set index 0
  dict for {key pins} $leaves {
    lassign $key leaf kind
    set pins [lsort -unique $pins]
    set register [$block findInst [string map {\\ {}} [get_full_name [[lindex $pins 0] instance]]]]
    set cells {}
    set offset [expr {[mean_arrival $pins ss] - $target + $::import_delay}]
    # A clock gate that the ports enable keeps one BUFx4 after its leaf, as
    # its registers sit on its own branch, which the tree builder times
    set stages [expr {$kind eq "gates" ? 1 : $::import_stages}]
    set skew_buffers [expr {$kind eq "gates" ? [lrange $::import_skew_buffers 0 0] : $::import_skew_buffers}]
    while {([llength $cells] == 0 || abs($::import_delay - $offset) > $::import_tolerance) && [llength $cells] < $stages} {
      set name clock_import_$index[string repeat _b [llength $cells]]
      insert_buffer -buffer_cell [lindex $::import_skew_buffers 0] -load_pins $pins \
        -buffer_name $name -net_name ${name}_wire
      set buffer [driver [[$register findITerm CLK] getNet]]
      set best {}
      foreach cell $skew_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set gap [expr {abs([mean_arrival $pins ss] - $target)}]
        if {![llength $best] || $gap < [lindex $best 0]} {
          set best [list $gap $cell]
        }
      }
      # A further stage stays only if it brings the registers nearer
      if {[llength $cells] && [lindex $best 0] >= abs($::import_delay - $offset)} {
        remove_clock_buffer $buffer
        estimate_parasitics -placement
        break
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      estimate_parasitics -placement
      lappend cells [lindex $best 1]
      set offset [expr {[mean_arrival $pins ss] - $target + $::import_delay}]
    }
    puts [format "import %s: %d on %s behind clock_import_%d, %s, %.1f ps after the mean at ss" \
      $kind [llength $pins] $leaf $index [join $cells " and "] $offset]
    incr index
  }
  if {!$index} {
    fail "no register of the front end captures from the import ports"
  }
  estimate_parasitics -placement

  # BALANCE
  set report [open $::build/reports/6_1_cts_balance.txt w]
  foreach corner {ss ff} {
    set top [mean_clock_arrival clk $corner]
    set tiles [tile_register_arrival $corner]
    set line [format "%s: top registers %.1f ps, tile registers %.1f ps, taps %d" $corner $top $tiles [dict size $taps]]
    puts $report $line
    puts "clock balance at $line"
    if {abs($top - $tiles) > $::balance_limit} {
      close $report
      fail [format "the tiles' registers are clocked %.1f ps from the top's at %s" [expr {$tiles - $top}] $corner]
    }
  }
  # Each SRAM's clock pin against the flops' mean, ahead by sram_lead_range at FF
  set means [dict create ss [mean_clock_arrival clk ss] ff [mean_clock_arrival clk ff]]
  set late {}
  foreach iterm $::sram_clock_pins {
    set pin [sta_pin $iterm]
    set leads {}
    foreach corner {ss ff} {
      dict set leads $corner [expr {[dict get $means $corner] - [pin_arrival $pin $corner]}]
    }
    puts $report [format "%s: %.1f ps ahead at ss, %.1f ps ahead at ff" [get_full_name $pin] \
      [dict get $leads ss] [dict get $leads ff]]
    lassign $::sram_lead_range low high
    if {[dict get $leads ff] < $low || [dict get $leads ff] > $high} {
      lappend late [get_full_name $pin]
    }
  }
  close $report
  if {[llength $late]} {
    fail "SRAM clock pins outside $::sram_lead_range ps ahead of the flops at ff: $late"
  }
}
