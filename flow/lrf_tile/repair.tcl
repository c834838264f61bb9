# REPAIR MARGINS
# Setup keeps 10 ps for the wires still to come. Hold keeps 8 ps, because flat
# timing at the top has read hold inside a block 4 to 6 ps worse than the
# block alone.
set setup_margin 10
set hold_margin 8

# HOLD REPAIR
# The repair pads only the ends that miss the margin, since by default it
# pads ends that meet it as well. The kit's delay cells (HB*xp67) give the
# delay of a BUFx2 chain in fewer cells.
set hold_pad_met 0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
