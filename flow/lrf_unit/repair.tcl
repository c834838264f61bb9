# REPAIR MARGINS
# Setup keeps 10 ps for the wires still to come, hold 5 ps. Hold repair may
# not take a path under 20 ps of setup: with no floor it put a delay cell on
# logic that the import ports share, and left atom_count at +14.6 ps. The routed
# repair aims at 35 ps of setup, more than the unit reaches, so that it works
# every path it can, and 9 ps of hold, since the finished layout read the
# tiles' pt_in pins 4 ps worse than the repair's own extraction.
set setup_margin 10
set hold_margin 5
set hold_setup_margin 20
set routed_setup_margin 35
set routed_hold_margin 9

# Nets into and over the tiles are repaired for their limits only, not
# buffered against crosstalk, which no limit asks for
set block_noise_repair 0

# HOLD REPAIR
# As in the tile, only the ends that miss the margin are padded, with the
# kit's delay cells
set hold_pad_met 0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Flat timing read the hold from the ports into the tiles' first registers,
# pt_in into column 0's pass-through registers and scan_in into the chains'
# first flops, up to 7 ps worse than the tiles' views do, and 1 ps short, so
# those paths are repaired for data 10 ps earlier than the budget's 0 ps.
# Flat timing also counts the budgets of the top's own input registers from
# the mean of every register, the tiles' included, which sit up to 13 ps
# before the top's at 893 ps. Hold from imp_data, rst_n and exp_ready read up
# to 6.6 ps short there, so those ports are repaired for data 15 ps early.
set port_hold_min {{pt_in[*] scan_in[*]} -10 {imp_valid imp_type[*] imp_data[*] rst_n exp_ready} -15}

# HOLD ON THE SHORT PATHS' OWN BRANCHES
# The import registers capture about 20 ps after the mean at FF, so a short
# path from a padded port needs delay. The hold repair put it where that path
# meets the long paths from the other import bits, near the register's D pin,
# and took the import group to +13.8 ps in one layout. Each short path that
# misses hold first gets its delay on the one pin of its own through which the
# most setup slack passes, if that pin keeps branch_setup_floor after the
# delay, counted at SS as branch_ss_ratio times its FF value. The delay cell is
# the smallest whose delay at FF (branch_cells, ps) covers the miss, and what
# is left after branch_rounds goes to the hold repair.
set branch_ports {imp_valid imp_type[*] imp_data[*] rst_n exp_ready}
set branch_cells {HB1xp67_ASAP7_75t_L 11 HB2xp67_ASAP7_75t_L 16 HB3xp67_ASAP7_75t_L 22 HB4xp67_ASAP7_75t_L 28}
set branch_setup_floor 60   ;# ps at SS
set branch_ss_ratio 3
set branch_rounds 4

proc repair_hold_branches {margin} {
  set ports [get_ports $::branch_ports]
  set total 0
  for {set round 0} {$round < $::branch_rounds} {incr round} {
    set paths [find_timing_paths -from $ports -path_delay min -scenes ff -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1]
    set padded {}
    foreach path $paths {
      set need [expr {$margin - [get_property $path slack]}]
      set best {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [string first / [get_full_name $pin]] < 0} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack < $::branch_setup_floor + $::branch_ss_ratio * $need} {
          continue
        }
        if {![llength $best] || $slack > [lindex $best 0]} {
          set best [list $slack $pin]
        }
      }
      if {![llength $best] || [get_full_name [lindex $best 1]] in $padded} {
        continue
      }
      lappend padded [get_full_name [lindex $best 1]]
      foreach {cell delay} $::branch_cells {
        if {$delay >= $need} {
          break
        }
      }
      insert_buffer -buffer_cell $cell -load_pins [lindex $best 1]
    }
    if {![llength $padded]} {
      break
    }
    incr total [llength $padded]
  }
  puts "hold on own branches: $total delay cells in $round rounds"
}
