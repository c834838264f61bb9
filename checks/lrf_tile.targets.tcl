# The plan's 58% holds at the floorplan to half a point, with the flops counted
# at their scan twins' size. Placement adds port buffers and repair, so up to
# 64% passes there.
set utilization {56 64}
set floorplan_utilization {57.5 58.5}

# About 80 um along the spine by 108 um across it
set aspect {0.65 0.85}

set top_layer M6
set tile_master lrf_tile
set halo_um 0
set channel_um 12
set orientations {}

set pin_sides {
  clk north
  rst_n north
  scan_en north
  jb_* north
  pp_* north
  pt_in* west
  pt_out* east
  scan_in* south
  scan_out* south
}
