# Layout picture from a DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -width 1400 -display_option {Misc/* false} -display_option {Layers/* false} $::env(PICTURE)
