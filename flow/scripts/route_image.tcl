# Routed layout picture

foreach name {IMAGE_ODB IMAGE_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "route_image: $name is not set"
  }
}
puts "route_image: reading $::env(IMAGE_ODB)"
read_db $::env(IMAGE_ODB)

# Write 400 pixels wide, without the grid
# The display controls are not usable without a GUI, so the supply nets are
# hidden through save_image itself.
save_image -width 400 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE_FILE)
puts "route_image: wrote $::env(IMAGE_FILE)"
