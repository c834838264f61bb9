# GLOBAL PLACEMENT
# About an eighth of the rows hold cells, so the density only bounds the
# clusters at the SRAM pins and in the spine. Targets of 0.45 and 0.65 gave
# the same global routes, within 3% of wire and with the same tightest gcells.
set place_density 0.55

# REPAIR
# Setup is repaired at placement with 10 ps kept for the wires still to come
set place_setup_margin 10

# SCAN CHAINS
# The unit's own chains are the last six scan ports, after the tiles' chains
set scan_width [llength [get_ports {scan_in[*]}]]
set scan_ports {}
for {set chain [expr {$scan_width - 6}]} {$chain < $scan_width} {incr chain} {
  lappend scan_ports $chain
}
set scan_chain_limit 1000

# The ports of these chains are all at the south end of the west edge. In
# vertical strips the eastern chain ended 500 um away in the spine, and its
# last link missed setup in mode func by 11.6 ps.
set scan_bands horizontal

# REPORTS
# Registers are ranked by the unit they belong to
set rank_rules {
  {^u_front_end\.}        front_end
  {^u_sequencer\.}        sequencer
  {^u_position_memory\.}  position
  {^u_spine\.}            spine
  {^u_force_banks\.}      banks
  {^u_export\.}           export
  {^(?:tile_)?reset_n}    reset
}

# Every endpoint behind these input ports is listed with its share of the
# period, net of its early capture
set port_groups {
  import {imp_valid imp_type[*] imp_data[*]}
  export exp_ready
  reset  rst_n
}

# SPARE CELLS
# Every cell of the west block and the spine must lie within 40 um of a group
# of spares. Cells are binned at 4 um and reached within 30 um, which leaves
# 10 um for the bins and for the buffers that repair adds later. The strips
# beyond the tile rows to the north, south and east hold only the buffers of
# ports and of the tiles' scan pins, and get no groups.
set spare_bin 4
set spare_radius 30

proc spare_area {x y} {
  if {![info exists ::tile_span]} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "lrf_tile"} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    set ::tile_span [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  lassign $::tile_span x_low x_high y_low y_high
  expr {$x < $x_low || ($x <= $x_high && $y >= $y_low && $y <= $y_high)}
}
