foreach lef [concat $::env(TECH_LEF_FILE) $::env(CELL_LEF_FILE) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution 5 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Layers/TopMetal1 false} $::env(IMAGE_FILE)
