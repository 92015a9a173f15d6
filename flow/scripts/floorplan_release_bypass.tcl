# Bypass flops released after the floorplan

# Clear the do-not-touch mark of the kept bypass flops. Global placement
# stops (RSZ-3006) when it may not buffer scan_en or a clock net because
# one of their loads is untouchable.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "floorplan_release_bypass: $released bypass flops released"

# Replace the flops with scan flops as every level does
source [file join [file dirname [info script]] .. dft scan_replace.tcl]
