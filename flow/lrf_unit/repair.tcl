# REPAIR MARGINS
# Setup keeps 10 ps for the wires still to come, hold 5 ps. On the routed
# layout, 3 ps of setup and 2 ps of hold cover the difference between the
# repair's own extraction and the finished layout's.
set setup_margin 10
set hold_margin 5
set routed_setup_margin 3
set routed_hold_margin 2

# Nets into and over the tiles are repaired for their limits only, not
# buffered against crosstalk, which no limit asks for
set block_noise_repair 0
