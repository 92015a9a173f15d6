# Net lengths for the wire estimate comparison

foreach name {RC_ODB RC_OUT} {
  if {![info exists ::env($name)]} {
    error "rc_nets: $name is not set"
  }
}
read_db $::env(RC_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Write each routed net's pin count and box
set out [open $::env(RC_OUT) w]
puts $out "net\ttype\tpins\thpwl_um"
set written 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
  puts $out [join [list [$net getName] $type [llength $xs] [format %.3f $hpwl]] "\t"]
  incr written
}
close $out
puts "rc_nets: $written routed nets written to $::env(RC_OUT)"
if {$written == 0} {
  error "rc_nets: no routed net found in $::env(RC_ODB)"
}
