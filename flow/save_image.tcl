# Layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# Draw the cells, macros and routing, without fill
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -resolution 0.1 $::env(IMAGE_OUT)
