# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# TILE COLUMNS
# The M7 straps stand at a sixth of the column pitch, so they cross every tile
# at the same places. Their M2 to M7 via stacks in the spine rows close the
# vertical tracks under them, and a pair that fell on a tile's clock and reset
# pins left the global route one track short there. The straps are set half a
# strap pitch from the clock pin, midway between two pairs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lrf_tile"} {
    lappend columns [[$inst getBBox] xMin]
  }
}
set columns [lsort -integer -unique $columns]
if {[llength $columns] < 2} {
  fail "no tile columns to set the straps by"
}
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set strap_pitch [expr {$column_pitch / 6}]
if {$strap_pitch * 6 != $column_pitch} {
  fail "column pitch [expr {$column_pitch / double($dbu)}] um is not six whole strap pitches"
}
set clock_pin [lindex [[[[ord::get_db] findMaster lrf_tile] findMTerm clk] getMPins] 0]
set clock_box [lindex [$clock_pin getGeometry] 0]
set clock_x [expr {[lindex $columns 0] + ([$clock_box xMin] + [$clock_box xMax]) / 2}]
set strap_width 0.544
set strap_spacing 0.352
set pair_middle [expr {round(($strap_width + $strap_spacing) * $dbu / 2)}]
set core_x [[$block getCoreArea] xMin]
set strap_offset [expr {($clock_x + $strap_pitch / 2 - $pair_middle - $core_x) % $strap_pitch}]

# CORE GRID
# The rails rise straight to M7, so M3 to M6 stay free for the spine and the
# west block. M7 straps cross every tile and every row at that pitch, M8
# and M9 form the mesh above them, and the unit's supply pins are on M9. The
# M8 and M9 straps are as wide as the deck allows (2 um), and the M9 straps
# stand 12.5 um apart, so that each rail's bumps, 50 um apart, sit on every
# fourth strap of their net. With 1.6 um straps at 21.6 and 25 um the drop
# was 3.0% on VDD and 4.2% on VSS before the tiles' power was counted.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch [expr {$strap_pitch / double($dbu)}] -offset [expr {$strap_offset / double($dbu)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 12.5 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
# The top of the default via stack has V6 cuts 34 nm apart, where the deck
# wants 45 (V6.S.1-2-3, 23,779 markers at sign-off), so it gets a cut pitch.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# The default via array between M8 and M9 fails the GDS check of the wires, so
# its cuts get a pitch of their own.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The M7 straps join the tiles' M6 supply pins. The cut pitch keeps the V6
# cuts 46 nm apart, where the default array leaves 34.
define_pdn_grid -name tiles -macro -cells lrf_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# The supply pins are M4 bars across each macro. M5 straps over the macro
# take them to M6 straps, which meet the core's M7 straps. The M6 straps are
# wide and close, because an SRAM draws up to 6 mW through the one or two M7
# straps that cross it.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32} -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid srams -layer M6 -width 0.544 -spacing 0.352 -pitch 5.4 -offset 2.7
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
