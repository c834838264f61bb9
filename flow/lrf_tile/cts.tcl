# CLOCK TREE
# BUFx12f drives the root and BUFx4 to BUFx8 take the leaves, in clusters of
# up to 30 registers with a slew of 50 ps at SS. With BUFx12f on the leaves the
# tree drew 1.50 of the tile's 10.49 mW; the slew stays within the sign-off
# limit at the typical corner. Clock wires are priced on M5 (19 ohm/um), where
# the trunks run, instead of the platform's 51 ohm/um.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root BUFx12f_ASAP7_75t_L
set clock_cluster_size 30
set clock_slew_aim 50       ;# ps at SS
set clock_wire_layer M5
set clock_skew_limit 30     ;# ps, tree and routing reserve
