set build $::env(STAGE_DIR)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $build/5_place.def
save_image -width 1200 $build/placed.png
