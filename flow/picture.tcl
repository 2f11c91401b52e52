foreach lef [concat $::env(TECH_LEF_FILE) $::env(CELL_LEF_FILE) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution 2 $::env(IMAGE_FILE)
