# CLOCK TREE
# BUFx12f drives the root and the smaller buffers take the leaves. Clock wires
# are priced on M5 (19 ohm/um), where the trunks run, instead of the
# platform's 51 ohm/um.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_skew_limit 30     ;# ps, tree and routing reserve
