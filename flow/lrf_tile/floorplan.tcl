# OUTLINE
# 58% of the core holds the cells, the flops counted at the size of their scan
# twins. The tile is 1.35 times as tall as it is wide, about 80 um along the
# spine by 108 um across it.
set utilization 0.58
set aspect 1.35
set core_margin 1.08

# TAPS
# A tap every 25 um in each row keeps every cell within 12.5 um of one.
set tap_distance 25
