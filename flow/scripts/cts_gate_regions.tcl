# Clock gate split by region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Region grid, as the scan chains use it
lassign $::env(SBR_GATE_REGIONS) columns rows
set core [$block getCoreArea]
set region_width [expr {double([$core dx]) / $columns}]
set region_height [expr {double([$core dy]) / $rows}]
set smallest $::env(SBR_GATE_MIN_SINKS)

proc gate_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split each gate whose flops lie in several regions
# Each region's flops get a copy of the gate, with the same clock, enable and
# test enable, placed at their centre. The tree below every copy is then
# local, and the tree builder balances the copies against the register tree
# instead of spreading one gate's subtree over the whole partition.
set split 0
set added 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![regexp {^ICGx} [$master getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }

  # Group the sinks by region
  set groups [dict create]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [gate_center [$iterm getInst]] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $region_width))}]
    set row [expr {min($rows - 1, int(($y - [$core yMin]) / $region_height))}]
    dict lappend groups "$column $row" [list $iterm $x $y]
  }

  # Fold regions with few sinks into the nearest larger one
  set large [dict filter $groups script {key sinks} {expr {[llength $sinks] >= $smallest}}]
  if {[dict size $large] < 2} {
    continue
  }
  dict for {region sinks} $groups {
    if {[dict exists $large $region]} {
      continue
    }
    lassign $region column row
    set nearest ""
    set nearest_distance Inf
    foreach other [dict keys $large] {
      set distance [expr {abs([lindex $other 0] - $column) + abs([lindex $other 1] - $row)}]
      if {$distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    dict set large $nearest [concat [dict get $large $nearest] $sinks]
  }

  # Keep the gate for its largest region and copy it for the others
  set regions [lsort -command {apply {{a b} {
    expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}}}} [lmap {key value} $large {list $key $value}]]
  set gate_name [$gate getName]
  set first 1
  foreach entry $regions {
    lassign $entry region sinks
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    if {$first} {
      set copy $gate
      set first 0
    } else {
      set copy_name "${gate_name}_r[join $region _]"
      set copy [odb::dbInst_create $block $master $copy_name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${copy_name}_gclk"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr added
    }
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
  }
  incr split
  puts [format "cts_gate_regions: %-40s %d regions, %s sinks" $gate_name [llength $regions] \
    [join [lmap entry $regions {llength [lindex $entry 1]}] /]]
}
global_connect
puts "cts_gate_regions: $split clock gates split over $columns by $rows regions, $added copies added"

# Legalize the moved and added gates
detailed_placement
check_placement

# Take the macro clock pins off the tree as every level does
source [file join [file dirname [info script]] cts_macro_clocks.tcl]
