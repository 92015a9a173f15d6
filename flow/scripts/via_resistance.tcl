# Via resistance for extraction

# Give the cut layers the platform's via resistance
# The technology LEF gives vias none, and sign-off's extraction sets the
# platform's values, so an own extraction does the same.
proc sbr_set_via_resistance {platform_dir} {
  set rc_file [open [file join $platform_dir setRC.tcl]]
  set cuts 0
  foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
      set layer [[ord::get_db_tech] findLayer $cut]
      if {$layer eq "NULL"} {
        error "no cut layer $cut in the technology"
      }
      $layer setResistance [expr {$kilohms * 1000.0}]
      incr cuts
    }
  }
  close $rc_file
  if {$cuts == 0} {
    error "no via resistance found in $platform_dir/setRC.tcl"
  }
  return $cuts
}
