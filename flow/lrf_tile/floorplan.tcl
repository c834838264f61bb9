# OUTLINE
# The outline is frozen with the pins at 56.592 x 76.140 um of core, where
# release 3.0's cells stand at 58.3%, the flops counted at the size of their
# scan twins (2,514.2 um2). It is 1.35 times as tall as it is wide and a whole
# number of row pairs, so a mirrored copy keeps its rails.
set core_margin 1.08
set core_width 56.592
set core_height 76.140

# TAPS
# Taps stand 50 um apart in a row and alternate between rows, so each well,
# shared by two rows, has one every 25 um and no cell is over 12.5 um from one
# along it.
set tap_distance 25
