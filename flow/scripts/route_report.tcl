# Global route report

# Report slack and the worst endpoints at each corner
puts "route_report: [[ord::get_db_block] getName] after global route"
report_design_area
foreach corner [sta::scenes] {
  puts "route_report: setup at the $corner corner"
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
  puts "route_report: hold at the $corner corner"
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
report_tns -max
report_tns -min

# Report the worst setup and hold paths in full
report_checks -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded
report_checks -path_delay min -fields {slew capacitance fanout} -format full_clock_expanded

# Count the cells that repair added
set hold_buffers 0
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match hold* $name]} {
    incr hold_buffers
  } elseif {[string match clkbuf* $name] || [string match *_clkbuf $name]} {
    incr clock_buffers
  }
}
puts "route_report: $hold_buffers hold buffers, $clock_buffers clock buffers"
