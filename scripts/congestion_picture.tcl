# Estimated routing congestion of a placed DEF, as a picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

gui::set_heatmap RUDY ShowLegend 1
save_image -width 700 -display_option {Misc/* false} -display_option {Layers/* false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(PICTURE)
