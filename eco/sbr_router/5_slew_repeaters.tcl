# Slew misses by repeaters, on nets whose driver is already the fastest flavor
#
# The threshold swaps of 4_slew_swaps.tcl cannot help a net whose driver is
# already SLVT. Such a net gets one repeater at the middle of its route, and
# only the nets that changed are routed again. This script is the top's own,
# so it is kept here rather than among the flow scripts that every level's
# ECO stage follows.

set ::env(ECO_MODE) func

foreach name {ECO_INPUT_ODB ECO_OUTPUT_ODB SBR_SDC SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR ECO_MODE FILL_CELLS \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_slew_repeaters: $name is not set"
  }
}
if {![file exists $::env(ECO_INPUT_ODB)]} {
  error "eco_slew_repeaters: no database $::env(ECO_INPUT_ODB)"
}
set script_dir [file join [file dirname [file normalize [info script]]] .. .. flow scripts]
source [file join $script_dir clock_feeds.tcl]
set start_time [clock seconds]
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# Read both corners and the routed top
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# Check the repeater cell
# Only the high-drive footprints with an f suffix are offered, and the
# flow's dont-use list still applies to them.
set repeater_cell BUFx12f_ASAP7_75t_SL
if {[info exists ::env(ECO_REPEATER_CELL)] && $::env(ECO_REPEATER_CELL) ne ""} {
  set repeater_cell $::env(ECO_REPEATER_CELL)
}
set repeater_master [[ord::get_db] findMaster $repeater_cell]
if {$repeater_master eq "NULL" || [get_lib_cells -quiet */$repeater_cell] eq ""} {
  error "eco_slew_repeaters: no cell $repeater_cell in the libraries"
}
if {![regexp {^BUFx1[26]f_ASAP7_75t_(R|L|SL)$} $repeater_cell]} {
  error "eco_slew_repeaters: $repeater_cell is not a BUFx12f or BUFx16f flavor"
}
if {[info exists ::env(DONT_USE_CELLS)]} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $repeater_cell]} {
      error "eco_slew_repeaters: $repeater_cell is on the dont-use list ($pattern)"
    }
  }
}
puts "eco_slew_repeaters: repeater cell $repeater_cell"

# Extract as sign-off does
set ::eco_spef [file rootname $::env(ECO_OUTPUT_ODB)].spef
feed_extract $::env(ECO_INPUT_ODB) $::eco_spef
feed_read_spef $::eco_spef

set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
source $::env(SBR_SDC)

proc eco_slack {min_max corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The pins over their limit, from the timer's own report
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc eco_pin_slew {pin_name} {
  return [get_property [get_pins $pin_name] slew_max]
}

proc eco_report {label pins} {
  foreach pin $pins {
    if {[get_pins -quiet $pin] ne ""} {
      puts [format "eco_slew_repeaters: %s, %s slew %.1f ps" $label $pin [eco_pin_slew $pin]]
    }
  }
  puts [format "eco_slew_repeaters: %s, %d pins over their limit, setup %.1f ps at slow, hold %.1f ps at fast" \
    $label [llength [eco_slew_pins]] [eco_slack max slow] [eco_slack min fast]]
}

set slew_pins [eco_slew_pins]
set setup_before [eco_slack max slow]
set hold_before [eco_slack min fast]
eco_report before $slew_pins

# Length along a routed net
# The wire is read as a graph of points on layers, with vias as edges of no
# length, and each pin joins the nearest point.
proc eco_wire_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set edges [dict create]
  set previous ""
  set layer ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set previous ""
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint] x y
        set node [list $x $y $layer]
        if {$previous ne "" && $previous ne $node} {
          set length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
          dict lappend edges $previous [list $node $length]
          dict lappend edges $node [list $previous $length]
        }
        if {![dict exists $edges $node]} {
          dict set edges $node {}
        }
        set previous $node
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $::odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set next_layer [expr {$layer eq $bottom ? $top : $bottom}]
        if {$previous ne ""} {
          set node [list {*}[lrange $previous 0 1] $next_layer]
          dict lappend edges $previous [list $node 0]
          dict lappend edges $node [list $previous 0]
          set previous $node
        }
        set layer $next_layer
      }
  }
  return $edges
}

proc eco_nearest_node {edges x y} {
  set best ""
  set best_distance 1e18
  foreach node [dict keys $edges] {
    set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# Find the repeater point of a net
# Returns the point halfway along the route from the driver to the farthest
# load, and the loads beyond that point, which the repeater takes over.
proc eco_split_point {net driver} {
  set edges [eco_wire_graph $net]
  if {[dict size $edges] == 0} {
    error "eco_slew_repeaters: [$net getName] has no route"
  }
  lassign [$driver getAvgXY] found x y
  set source [eco_nearest_node $edges $x $y]

  # Measure the route from the driver
  set distance [dict create $source 0]
  set before [dict create]
  set open [list $source]
  while {[llength $open] > 0} {
    set best_index 0
    set best_distance 1e18
    for {set i 0} {$i < [llength $open]} {incr i} {
      set value [dict get $distance [lindex $open $i]]
      if {$value < $best_distance} {
        set best_index $i
        set best_distance $value
      }
    }
    set node [lindex $open $best_index]
    set open [lreplace $open $best_index $best_index]
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      set value [expr {$best_distance + $length}]
      if {![dict exists $distance $next] || $value < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $value
        dict set before $next $node
      }
    }
  }

  # Pick the farthest load
  set loads {}
  set far_node ""
  set far_distance -1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set node [eco_nearest_node $edges $x $y]
    if {![dict exists $distance $node]} {
      error "eco_slew_repeaters: the route of [$net getName] does not reach [[$iterm getInst] getName]"
    }
    lappend loads [list $iterm [dict get $distance $node]]
    if {[dict get $distance $node] > $far_distance} {
      set far_node $node
      set far_distance [dict get $distance $node]
    }
  }
  if {$far_node eq ""} {
    error "eco_slew_repeaters: [$net getName] has no load"
  }

  # Walk back to the middle
  set half [expr {$far_distance / 2.0}]
  set node $far_node
  while {[dict exists $before $node] && [dict get $distance [dict get $before $node]] > $half} {
    set node [dict get $before $node]
  }
  set previous [dict get $before $node]
  set span [expr {[dict get $distance $node] - [dict get $distance $previous]}]
  set fraction [expr {$span > 0 ? ($half - [dict get $distance $previous]) / $span : 0.0}]
  set x [expr {round([lindex $previous 0] + $fraction * ([lindex $node 0] - [lindex $previous 0]))}]
  set y [expr {round([lindex $previous 1] + $fraction * ([lindex $node 1] - [lindex $previous 1]))}]

  set far_loads {}
  foreach load $loads {
    if {[lindex $load 1] >= $half} {
      lappend far_loads [lindex $load 0]
    }
  }
  return [list $x $y $far_distance $far_loads]
}

# Find a free site near a point
# A site is free when only filler covers it, outside the partitions and the
# hard blockages. Each row's occupied spans are collected once, and the
# closest gap wins.
proc eco_free_site {x y master} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set reach 40000
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) <= $reach && [$box xMin] <= $x + $reach && [$box xMax] >= $x - $reach} {
      lappend rows $row
    }
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x - $reach - $width || [$box xMin] > $x + $reach + $width \
        || [$box yMax] < $y - $reach - 1000 || [$box yMin] > $y + $reach + 1000} {
      continue
    }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best ""
  set best_cost 1e18
  foreach row $rows {
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set spans {}
    foreach obstacle $obstacles {
      lassign $obstacle x_min y_min x_max y_max
      if {$y_min < [$row_box yMax] && $y_max > [$row_box yMin]} {
        lappend spans [list $x_min $x_max]
      }
    }
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    set left [$row_box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_min span_max
      set gap_min [expr {[$row_box xMin] + int(ceil(($left - [$row_box xMin]) / double($site_width))) * $site_width}]
      set gap_max [expr {$span_min - $width}]
      if {$gap_max >= $gap_min} {
        set want [expr {min(max($x - $width / 2, $gap_min), $gap_max)}]
        set want [expr {[$row_box xMin] + (($want - [$row_box xMin]) / $site_width) * $site_width}]
        if {$want < $gap_min} {
          set want $gap_min
        }
        set cost [expr {abs($want + $width / 2 - $x) + abs([$row_box yMin] + [$master getHeight] / 2 - $y)}]
        if {$want + $width <= $span_min && $cost < $best_cost} {
          set best [list $want [$row_box yMin] [$row getOrient]]
          set best_cost $cost
        }
      }
      set left [expr {max($left, $span_max)}]
    }
  }
  if {$best eq ""} {
    error "eco_slew_repeaters: no free site within [top_um $reach] um of ([top_um $x], [top_um $y])"
  }
  return $best
}

# Nets that a swap cannot fix
# A driver that is already the fastest flavor, or that has no flavors, such
# as a partition pin, gets a repeater. Clock nets are left to the tree.
set nets [dict create]
foreach pin $slew_pins {
  set sta_pins [get_pins -quiet $pin]
  if {[llength $sta_pins] != 1} {
    puts "eco_slew_repeaters: $pin is a port, left as it is"
    continue
  }
  if {[get_property $sta_pins is_clock]} {
    puts "eco_slew_repeaters: $pin is on a clock net, left to the tree"
    continue
  }
  set net [[sta::sta_to_db_pin $sta_pins] getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    puts "eco_slew_repeaters: $pin has no single driver"
    continue
  }
  set driver [lindex $drivers 0]
  set driver_master [[$driver getInst] getMaster]
  if {[regexp {_ASAP7_75t_(R|L)$} [$driver_master getName]]} {
    puts "eco_slew_repeaters: $pin, driver [[$driver getInst] getName] is [$driver_master getName], left to the swaps"
    continue
  }
  dict set nets [$net getName] $driver
}
if {[dict size $nets] == 0} {
  puts "eco_slew_repeaters: no net needs a repeater"
  write_db $::env(ECO_OUTPUT_ODB)
  return
}

# Repair, or keep the input
# A repair that cannot be completed (no free site, a route left with
# violations, or hold made worse) must not stop the layout: the input
# database is then passed on unchanged, the reason is logged, and the slew
# miss stays for sign-off to report.
if {[catch {
  # Take the fillers out for the route
  # The flow routes before it fills. With the fillers in place the detailed
  # router reported 121 M1 and 47 M2 spacing violations between cells all over
  # the die, which it could not repair, so they go out here and are placed
  # again once the route is done.
  remove_fillers

  # Route incrementally from here
  # The global router must see the netlist change from its start, so that the
  # new and cut nets get guides and every other net keeps its own.
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # Insert one repeater on each net
  set repeaters {}
  set dirty_nets [dict create]
  set moved_before [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set moved_before [$inst getName] [$inst getLocation]
    }
  }
  set index 0
  dict for {net_name driver} $nets {
    set net [$block findNet $net_name]
    lassign [eco_split_point $net $driver] x y route_length far_loads
    lassign [eco_free_site $x $y $repeater_master] site_x site_y orient

    # Split the net
    # The old route is dropped whole, since its far end now belongs to the
    # repeater's net, and both halves are routed again.
    while {1} {
      incr index
      set repeater_name eco_slew_repeater_$index
      if {[$block findInst $repeater_name] eq "NULL" && [$block findNet ${repeater_name}_net] eq "NULL"} {
        break
      }
    }
    set repeater [odb::dbInst_create $block $repeater_master $repeater_name]
    $repeater setOrient $orient
    $repeater setLocation $site_x $site_y
    $repeater setPlacementStatus PLACED
    set repeater_net [odb::dbNet_create $block ${repeater_name}_net]
    $repeater_net setSigType SIGNAL
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach load $far_loads {
      $load disconnect
      $load connect $repeater_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeater_net
    lappend repeaters $repeater_name
    dict set dirty_nets $net_name 1
    dict set dirty_nets ${repeater_name}_net 1
    puts [format "eco_slew_repeaters: %s, route %.1f um, %s (%s) at (%.3f, %.3f) um drives %d loads" \
      $net_name [top_um $route_length] $repeater_name $repeater_cell [top_um $site_x] [top_um $site_y] \
      [llength $far_loads]]
  }
  global_connect
  foreach name $repeaters {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        error "eco_slew_repeaters: $name/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }

  # Legalize and refill
  # Only the repeaters should need a place, so every other cell that moves is
  # counted, and its nets lose their routes to be routed again.
  detailed_placement
  set moved 0
  set torn 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $moved_before $name] && [dict get $moved_before $name] ne [$inst getLocation]} {
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          dict set dirty_nets [$net getName] 1
          incr torn
        }
      }
    }
  }
  puts "eco_slew_repeaters: legalization moved $moved placed cells, $torn of their nets to be routed again"
  check_placement

  global_route -end_incremental -congestion_report_file [file rootname $::env(ECO_OUTPUT_ODB)]_congestion.rpt
  foreach net_name [dict keys $dirty_nets] {
    set guides [llength [[$block findNet $net_name] getGuides]]
    if {$guides == 0} {
      error "eco_slew_repeaters: global route left $net_name without guides"
    }
    puts "eco_slew_repeaters: $net_name has $guides guides"
  }

  # Keep every other route
  # detailed_route assigns tracks to every net that has guides, routed or not,
  # so the guides of the untouched nets are cleared and only the dirty nets
  # keep theirs, in the output database too.
  set kept 0
  set wire_sizes [dict create]
  foreach net [$block getNets] {
    if {[dict exists $dirty_nets [$net getName]]} {
      continue
    }
    if {[llength [$net getGuides]] > 0} {
      $net clearGuides
      incr kept
    }
    if {[$net getWire] ne "NULL"} {
      dict set wire_sizes [$net getName] [[$net getWire] length]
    }
  }
  puts "eco_slew_repeaters: guides cleared on $kept routed nets, [dict size $dirty_nets] nets to route"

  # Route the dirty nets
  # The routes in the database are read as initial routing, but every
  # iteration still checks the whole die and repairs any violation it finds.
  set route_start [clock seconds]
  set drc_report [file rootname $::env(ECO_OUTPUT_ODB)]_route_drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  foreach {name option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer \
      DETAILED_ROUTE_END_ITERATION -droute_end_iter OR_SEED -or_seed OR_K -or_k} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      lappend route_args $option $::env($name)
    }
  }
  detailed_route {*}$route_args
  set violations 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $channel
  }
  set route_seconds [expr {[clock seconds] - $route_start}]
  puts "eco_slew_repeaters: detailed route took $route_seconds s and left $violations violations"
  if {$violations > 0} {
    error "eco_slew_repeaters: $violations routing violations, see $drc_report"
  }
  if {![design_is_routed -verbose]} {
    error "eco_slew_repeaters: the design has unrouted nets"
  }

  # Fill again
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # Count the routes that changed
  set changed 0
  dict for {net_name size} $wire_sizes {
    set wire [[$block findNet $net_name] getWire]
    if {$wire eq "NULL" || [$wire length] != $size} {
      incr changed
    }
  }
  puts "eco_slew_repeaters: $changed of [dict size $wire_sizes] other routes changed"

  # Extract the routed result
  # The extraction reads a database, so the result is written to a scratch
  # file first, and ECO_OUTPUT_ODB only once it passes.
  set routed_odb [file rootname $::env(ECO_OUTPUT_ODB)]_routed.odb
  write_db $routed_odb
  feed_extract $routed_odb $::eco_spef
  feed_read_spef $::eco_spef
  sta::worst_slack_cmd max

  eco_report after [concat $slew_pins $repeaters]
  set setup_after [eco_slack max slow]
  set hold_after [eco_slack min fast]
  puts [format "eco_slew_repeaters: %s mode, %d repeaters, setup %.1f to %.1f ps at slow, hold %.1f to %.1f ps at fast, %d s" \
    $::env(ECO_MODE) [llength $repeaters] $setup_before $setup_after $hold_before $hold_after \
    [expr {[clock seconds] - $start_time}]]
  if {$hold_after < min(0.0, $hold_before)} {
    error [format "eco_slew_repeaters: hold at fast fell from %.1f to %.1f ps" $hold_before $hold_after]
  }
  write_db $::env(ECO_OUTPUT_ODB)
  file delete $routed_odb
} message]} {
  puts "eco_slew_repeaters: NO REPEATER KEPT, $message"
  puts "eco_slew_repeaters: the input database is passed on unchanged, and its slew misses remain:"
  foreach pin $slew_pins {
    puts "eco_slew_repeaters:   $pin"
  }
  file copy -force $::env(ECO_INPUT_ODB) $::env(ECO_OUTPUT_ODB)
}
