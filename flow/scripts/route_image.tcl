# Routed layout picture

foreach name {IMAGE_ODB IMAGE_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "route_image: $name is not set"
  }
}
puts "route_image: reading $::env(IMAGE_ODB)"
read_db $::env(IMAGE_ODB)

# Draw the block without its supply nets
# save_image draws only inside a running GUI, so the steps run in
# gui::show, as the flow's own final report does.
proc route_image_save {} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  set box [[ord::get_db_block] getBBox]
  set size [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
  save_image -resolution [expr {$size / 600.0}] $::env(IMAGE_FILE)
}
gui::show route_image_save false
if {![file exists $::env(IMAGE_FILE)]} {
  error "route_image: no image written to $::env(IMAGE_FILE)"
}
puts "route_image: wrote $::env(IMAGE_FILE)"
