# Layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# Draw the cells, macros and routing, without fill
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
# Set the size in um per pixel
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE_OUT)
