# REPAIR MARGINS
# Setup keeps 10 ps for the wires still to come, hold 5 ps. On the routed
# layout, 3 ps of setup and 6 ps of hold cover the difference between the
# repair's own extraction and the finished layout's, which reached 4.4 ps of
# hold at the tiles' pt_in pins.
set setup_margin 10
set hold_margin 5
set routed_setup_margin 3
set routed_hold_margin 6

# Nets into and over the tiles are repaired for their limits only, not
# buffered against crosstalk, which no limit asks for
set block_noise_repair 0

# HOLD REPAIR
# As in the tile, only the ends that miss the margin are padded, with the
# kit's delay cells
set hold_pad_met 0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
