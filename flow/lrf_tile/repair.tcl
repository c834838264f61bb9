# REPAIR MARGINS
# Setup keeps 10 ps for the wires still to come. Hold keeps 8 ps, because flat
# timing at the top has read hold inside a block 4 to 6 ps worse than the
# block alone.
set setup_margin 10
set hold_margin 8
