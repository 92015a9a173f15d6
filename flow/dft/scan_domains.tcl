# Scan order by clock gate domain

# Find the clock gate, or the clock root, that drives a flop's clock pin
# The stitch runs before the tree is built, so only buffers inserted by
# repair may stand between a flop and its gate.
proc scan_gate_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set driver_inst [$driver getInst]
    if {![scan_is_buffer [[$driver_inst getMaster] getName]]} {
      return [$driver_inst getName]
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  return [$net getName]
}

# Region grid shared with the clock gate split
lassign $::env(SBR_GATE_REGIONS) region_columns region_rows
set core_x0 [$core xMin]
set region_width [expr {double([$core xMax] - $core_x0) / $region_columns}]
set region_height [expr {double($core_height) / $region_rows}]

# Sort the main clock's units into regions, each unit with its gate
set region_units [dict create]
set domains [dict create]
foreach unit [dict get $groups $main_clock] {
  lassign $unit members x y
  set column [expr {min($region_columns - 1, int(($x - $core_x0) / $region_width))}]
  set row [expr {min($region_rows - 1, int(($y - $core_y0) / $region_height))}]
  set domain [scan_gate_domain [lindex $members 0]]
  dict set domains $domain 1
  dict lappend region_units "$row $column" [list $members $x $y $domain]
}
puts "scan_domains: [dict size $domains] clock gate domains in $region_columns by $region_rows regions"

# Visit the regions in a serpentine, row by row
set region_order {}
for {set row 0} {$row < $region_rows} {incr row} {
  for {set step 0} {$step < $region_columns} {incr step} {
    set column [expr {$row % 2 ? $region_columns - 1 - $step : $step}]
    lappend region_order "$row $column"
  }
}

# Order each region one domain at a time
# Inside a domain the chain goes to the nearest unit left. When a domain is
# used up it jumps to the nearest unit of any other domain in the region,
# so each domain of a region is one run of the chain and the chain crosses
# between gated subtrees only once per domain and region.
set main_order {}
set crossings 0
set x $core_x0
set y $core_y0
set last_domain ""
foreach region $region_order {
  if {![dict exists $region_units $region]} {
    continue
  }
  set remaining [dict create]
  foreach unit [dict get $region_units $region] {
    dict lappend remaining [lindex $unit 3] $unit
  }
  set domain ""
  while {[dict size $remaining] > 0} {
    if {$domain eq "" || ![dict exists $remaining $domain]} {
      set candidates [concat {*}[dict values $remaining]]
    } else {
      set candidates [dict get $remaining $domain]
    }
    set best 0
    set best_distance Inf
    set index 0
    foreach unit $candidates {
      set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $candidates $best] members x y domain
    lappend main_order $members
    if {$domain ne $last_domain} {
      incr crossings
      set last_domain $domain
    }
    set left [dict get $remaining $domain]
    set position [lsearch -exact $left [lindex $candidates $best]]
    set left [lreplace $left $position $position]
    if {[llength $left] == 0} {
      dict unset remaining $domain
    } else {
      dict set remaining $domain $left
    }
  }
}
puts "scan_domains: main clock order changes domain $crossings times over [llength $main_order] units"
