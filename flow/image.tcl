set build $::env(STAGE_DIR)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $build/$::env(IMAGE_STAGE).def
save_image -width 1200 $build/$::env(IMAGE_NAME).png

# The power grid hides the cells, so a second picture leaves it out
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/$::env(IMAGE_NAME)_cells.png
