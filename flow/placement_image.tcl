# Placement picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# Draw a part of the layout, or all of it, in um per pixel
set options [list -resolution $::env(IMAGE_RESOLUTION)]
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA)
}
save_image {*}$options $::env(IMAGE_OUT)
