# Clock arrivals, estimated and extracted

foreach name {CMP_ODB CMP_SPEF CMP_OUT SLOW_LIB_FILES SBR_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rc_clock_compare: $name is not set"
  }
}
read_db $::env(CMP_ODB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(SBR_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] .. flow scripts set_rc.tcl]

# Collect the late rise arrival at every register clock pin and partition clk pin
proc clock_arrivals {} {
  set result [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -quiet u_*/clk]] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} {
      dict set result [get_full_name $pin] $value
    }
  }
  if {[dict size $result] == 0} {
    error "rc_clock_compare: no clock arrival found"
  }
  return $result
}

# Time with the placement estimate, then with the extraction
estimate_parasitics -placement
set estimated [clock_arrivals]
read_spef $::env(CMP_SPEF)
set extracted [clock_arrivals]

# Write both, and the mean difference at the registers
set out [open $::env(CMP_OUT) w]
puts $out "pin\testimated_ps\textracted_ps"
set sum 0.0
set count 0
dict for {pin value} $estimated {
  if {![dict exists $extracted $pin]} {
    error "rc_clock_compare: no extracted arrival at $pin"
  }
  set other [dict get $extracted $pin]
  puts $out [format "%s\t%.1f\t%.1f" $pin $value $other]
  if {[string match */CLK $pin]} {
    set sum [expr {$sum + $value - $other}]
    incr count
  } else {
    puts [format "rc_clock_compare: %-14s estimated %6.1f ps, extracted %6.1f ps" $pin $value $other]
  }
}
close $out
puts [format "rc_clock_compare: %d register clock pins, estimate %+.1f ps from the extraction on average" \
  $count [expr {$sum / $count}]]
