# Clock feed trim on extracted parasitics

foreach name {ECO_INPUT_ODB ECO_OUTPUT_ODB SBR_SDC SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_clock_feeds: $name is not set"
  }
}
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir clock_feeds.tcl]
source [file join $script_dir feed_lift.tcl]

# Read both corners and the routed top
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# Extract as sign-off does
set ::eco_spef [file rootname $::env(ECO_OUTPUT_ODB)].spef
feed_extract $::env(ECO_INPUT_ODB) $::eco_spef
feed_read_spef $::eco_spef
set ::clock_tree_built 1
source $::env(SBR_SDC)

# Time on the extraction alone
# A replaced cell loses its nets' parasitics, so the file is read again.
proc top_update {} {
  feed_read_spef $::eco_spef
  sta::worst_slack_cmd max
}
top_update

# Find the feeds and their boundaries
feed_setup

# Lift early top registers, then trim the feeds
# The lift moves the boundaries' best lateness, which the trim then aims at.
feed_lift routed
feed_trim routed
write_db $::env(ECO_OUTPUT_ODB)
