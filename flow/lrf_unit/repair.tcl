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
