# OUTLINE
# 58% of the core holds the cells, the flops counted at the size of their scan
# twins. The tile is 1.35 times as tall as it is wide (80 um along the spine by
# 108 um across it in the plan), and the core is a whole number of row pairs,
# so a mirrored copy keeps its rails.
set utilization 0.58
set aspect 1.35
set core_margin 1.08
set core_width [expr {sqrt($cell_area / $utilization / $aspect)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {$cell_area / $utilization / $core_width}]
set core_height [expr {ceil($core_height / $row_pair) * $row_pair}]

# TAPS
# Taps stand 50 um apart in a row and alternate between rows, so each well,
# shared by two rows, has one every 25 um and no cell is over 12.5 um from one
# along it.
set tap_distance 25
