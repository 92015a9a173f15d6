# Extraction for an ECO step

# Extract in a session of its own
# extract_parasitics drops the routing's patches from the database it
# works on, so the ECO's own session must never run it.
foreach name {EXTRACT_ODB EXTRACT_SPEF PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_extract: $name is not set"
  }
}
source [file join [file dirname [file normalize [info script]]] via_resistance.tcl]
read_db $::env(EXTRACT_ODB)
puts "eco_extract: via resistance on [sbr_set_via_resistance $::env(PLATFORM_DIR)] cut layers"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
puts "eco_extract: wrote $::env(EXTRACT_SPEF)"
