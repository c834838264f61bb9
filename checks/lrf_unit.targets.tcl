# The unit has no utilization target of its own: its core is set by the tiles
set utilization {}
set floorplan_utilization {}

# About 3:1
set aspect {2.7 3.4}

set top_layer M7
set tile_master lrf_tile
set halo_um 1.0
set channel_um 12

# South row R0 and north row MX, so every tile faces the spine. The position
# SRAMs turn their pins east to the sequencer, the force banks west to the
# bank pipeline.
set orientations {
  *u_tile_south R0
  *u_tile_north MX
  *u_position_even* R180
  *u_position_odd* MY
  *u_force_xy_even* MX
  *u_force_z_even* MX
  *u_force_z_odd* R0
  *u_force_xy_odd* R0
}

# The top's own chains are the last six scan bits, on the west edge. Each
# tile's six chains sit on the outer edge beside it.
set pin_sides {
  pt_out* east
  {scan_in\[9[6-9]\]} west
  {scan_in\[10[01]\]} west
  {scan_out\[9[6-9]\]} west
  {scan_out\[10[01]\]} west
  scan_in* north/south
  scan_out* north/south
  * west
}
