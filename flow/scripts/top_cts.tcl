# Partition clock feeds at the top

set script_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
set feed_master BUFx12f_ASAP7_75t_L
set delay_master BUFx2_ASAP7_75t_L
set feed_spacing 90.0

if {![info exists ::sbr_macro_clocks] || [llength $::sbr_macro_clocks] == 0} {
  error "top_cts: no partition clock pins were saved, PRE_CTS_TCL must be cts_macro_clocks.tcl"
}

proc top_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc top_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc top_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rise arrival of clk at a pin, in ps for each corner
proc top_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  set result [dict create]
  if {[dict exists $times clk]} {
    dict for {corner seconds} [dict get $times clk] {
      dict set result $corner [sta::time_sta_ui $seconds]
    }
  }
  return $result
}

proc top_update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Read the insertion delays
# The partitions' port registers are clocked 60 to 90 ps ahead of their
# max_clock_tree_path, and they are the registers that meet the top's. Their
# mean latency is taken from the port skew tables when SBR_PORT_LATENCY_DIR
# holds them, and max_clock_tree_path from the views otherwise.
proc top_insertion {master corner} {
  if {[info exists ::env(SBR_PORT_LATENCY_DIR)]} {
    set table [file join $::env(SBR_PORT_LATENCY_DIR) ${master}_${corner}.tsv]
    if {[file exists $table]} {
      set values {}
      set channel [open $table]
      while {[gets $channel line] >= 0} {
        if {$line ne "" && ![string match "#*" $line]} {
          lappend values [lindex [split $line "\t"] 2]
        }
      }
      close $channel
      if {[llength $values] > 0} {
        return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] "port registers"]
      }
    }
  }
  set list_name [string toupper $corner]_LIB_FILES
  foreach file $::env($list_name) {
    if {[file tail $file] ne "${master}_${corner}.lib"} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
      error "top_cts: no max_clock_tree_path in $file"
    }
    return [list $value max_clock_tree_path]
  }
  error "top_cts: no view of $master in $list_name"
}

set corners [sta::scenes]
set insertion [dict create]
foreach entry $::sbr_macro_clocks {
  set inst_name [lindex $entry 0]
  set master [[[$block findInst $inst_name] getMaster] getName]
  foreach corner $corners {
    lassign [top_insertion $master $corner] value source
    dict set insertion $inst_name $corner $value
    puts [format "top_cts: %-8s insertion delay %6.1f ps at the %s corner (%s)" $inst_name $value $corner $source]
  }
}

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(SBR_SDC)
top_update

# Save the loads of the register tree root
set port_net [[$block findBTerm clk] getNet]
set root_loads {}
foreach iterm [$port_net getITerms] {
  lappend root_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
puts "top_cts: clk port drives [llength $root_loads] pins of the register tree"

# Lay each feed along the spine
# A feed leaves the port just west of the header, climbs to the middle of the
# spine, runs along it under its partition and turns to the clk pin, with a
# BUFx12f every 90 um at most. The 410 um feed to u_bank3 took 312 ps with a
# buffer every 50 um and 275 ps with one every 90 um (slow), so the longer
# stages are kept.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {[top_um [$port_box xMin]] - 2.0}]
set start_y [expr {[top_um [[$block getCoreArea] yMin]] + 1.0}]
set south_faces {}
set north_faces {}
foreach entry $::sbr_macro_clocks {
  lassign $entry inst_name pin
  set box [[$block findInst $inst_name] getBBox]
  set pin_y [lindex [top_center [[[$block findInst $inst_name] findITerm $pin] getBBox]] 1]
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    lappend south_faces [top_um [$box yMin]]
  } else {
    lappend north_faces [top_um [$box yMax]]
  }
}
set spine_y [expr {([tcl::mathfunc::min {*}$south_faces] + [tcl::mathfunc::max {*}$north_faces]) / 2.0}]
puts [format "top_cts: feeds leave at x = %.1f um and run along y = %.1f um" $trunk_x $spine_y]

set master [[ord::get_db] findMaster $feed_master]
set feed_heads [dict create]
foreach entry $::sbr_macro_clocks {
  lassign $entry inst_name pin
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  lassign [top_center [[$inst findITerm $pin] getBBox]] pin_x pin_y
  set pin_x [top_um $pin_x]
  set pin_y [top_um $pin_y]
  if {$pin_y - [top_um [$box yMin]] < [top_um [$box yMax]] - $pin_y} {
    set end_y [expr {[top_um [$box yMin]] - 4.0}]
  } else {
    set end_y [expr {[top_um [$box yMax]] + 3.0}]
  }
  set points [list [list $trunk_x $start_y] [list $trunk_x $spine_y] [list $pin_x $spine_y] [list $pin_x $end_y]]

  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($length / $feed_spacing)))}]
  set step [expr {$length / $count}]

  set previous $port_net
  set prefix [string map {. _} $inst_name]_clkfeed
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$index * $step}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$distance <= $leg} {
        set fraction [expr {$leg > 0 ? $distance / $leg : 0.0}]
        set x [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
        break
      }
      set distance [expr {$distance - $leg}]
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_${index}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation [top_dbu $x] [top_dbu $y]
    $buffer setPlacementStatus PLACED
    if {$index == 0} {
      dict set feed_heads $inst_name ${prefix}_0/A
    }
    set previous $net
  }
  [$inst findITerm $pin] connect $previous
  puts [format "top_cts: %-8s fed over %.0f um by %d buffers" $inst_name $length $count]
}
global_connect
top_update

# Find the top registers on each boundary
# These are the registers that meet the partition's port registers, found as
# the port skew check finds them: the ends of the paths through the
# partition's pins other than its clock. Each feed is balanced to the mean of
# its own boundary's top registers, since the mean of all the top's flops lay
# 16 to 27 ps before it on four boundaries.
proc top_register_clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}
set boundary_pins [dict create]
foreach entry $::sbr_macro_clocks {
  set inst_name [lindex $entry 0]
  set through {}
  foreach pin [get_pins $inst_name/*] {
    if {![get_property $pin is_clock]} {
      lappend through $pin
    }
  }
  set paths [find_timing_paths -through $through -path_delay max \
    -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set clock_pins [dict create]
  foreach path $paths {
    foreach role {startpoint endpoint} {
      set far [get_cells -quiet -of_objects [get_property $path $role]]
      if {$far eq "" || [get_full_name $far] eq $inst_name} {
        continue
      }
      set pin [top_register_clock_pin $far]
      if {$pin ne ""} {
        dict set clock_pins [get_full_name $pin] 1
      }
    }
  }
  if {[dict size $clock_pins] == 0} {
    error "top_cts: no top register on a path through $inst_name"
  }
  dict set boundary_pins $inst_name [dict keys $clock_pins]
  puts [format "top_cts: %-8s boundary has %d top registers" $inst_name [dict size $clock_pins]]
}

# Mean clock arrival at a boundary's top registers, in ps for each corner
proc top_boundary_mean {pin_names} {
  set sums [dict create]
  set count 0
  foreach pin_name $pin_names {
    set arrival [top_arrival $pin_name]
    if {[dict size $arrival] == 0} {
      error "top_cts: no clk arrival at $pin_name"
    }
    dict for {corner value} $arrival {
      if {[dict exists $sums $corner]} {
        set value [expr {[dict get $sums $corner] + $value}]
      }
      dict set sums $corner $value
    }
    incr count
  }
  dict for {corner value} $sums {
    dict set sums $corner [expr {$value / $count}]
  }
  return $sums
}

# Report the feeds against the register tree
# The partition's port register latencies come from the port skew tables,
# which read late arrivals with the constraints' 5% late derate, while these
# arrivals have none. The pin arrival and the boundary mean are therefore
# scaled by the same derate before they are compared, as the check compares
# them.
set clock_derate 1.05
proc top_report {label} {
  upvar 1 insertion insertion corners corners clock_derate derate boundary_pins boundary_pins
  foreach corner $corners {
    set mean($corner) [mean_clock_arrival clk $corner]
  }
  set lateness [dict create]
  foreach entry $::sbr_macro_clocks {
    set inst_name [lindex $entry 0]
    set arrival [top_arrival $inst_name/[lindex $entry 1]]
    set boundary [top_boundary_mean [dict get $boundary_pins $inst_name]]
    set line [format "top_cts: %-10s %-8s" $label $inst_name]
    foreach corner $corners {
      set late [expr {$derate * [dict get $arrival $corner] + [dict get $insertion $inst_name $corner] \
        - $derate * [dict get $boundary $corner]}]
      dict set lateness $inst_name $corner $late
      append line [format "  %s pin %6.1f boundary %6.1f flops %+6.1f ps" $corner [dict get $arrival $corner] \
        [dict get $boundary $corner] $late]
    }
    puts $line
  }
  set line [format "top_cts: %-10s top flops" $label]
  foreach corner $corners {
    append line [format "  %s mean %6.1f ps" $corner $mean($corner)]
  }
  puts $line
  return $lateness
}

# Balance on the mean of the corners
# The BUFx2 delays scale 1.8 times from fast to slow and the partitions'
# port register latencies 1.7 times, so no count of buffers matches both
# corners. The feeds are set on the lateness averaged over the corners.
proc top_balance {lateness inst_name} {
  set values [dict values [dict get $lateness $inst_name]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set lateness [top_report feeds]

# Delay the register tree behind the latest partition
# Buffers go between the clk port and the tree's root until the top flops
# are clocked within half a buffer of the flops of the latest-fed partition.
set root_delays 0
set root_location [list $trunk_x [expr {$start_y + 1.0}]]
set step 15.0
while {$root_delays < 40} {
  set latest [tcl::mathfunc::max {*}[lmap name [dict keys $lateness] {top_balance $lateness $name}]]
  if {$latest <= $step / 2} {
    break
  }
  set name clk_root_delay$root_delays
  insert_buffer -buffer_cell $delay_master -load_pins [get_pins $root_loads] -location $root_location \
    -buffer_name $name -net_name ${name}_clk
  incr root_delays
  top_update
  set lateness [top_report "root $root_delays"]
  set step [expr {max(5.0, $latest - [tcl::mathfunc::max {*}[lmap name [dict keys $lateness] {top_balance $lateness $name}]])}]
}
puts "top_cts: $root_delays buffers ahead of the register tree"

# Trim each feed to its partition
# Each buffer at the head of a feed moves its partition later by about one
# stage, so buffers are added while the partition's flops lead the top's
# mean by more than half of the last stage.
dict for {inst_name head} $feed_heads {
  set added 0
  while {$added < 20} {
    set before [top_balance $lateness $inst_name]
    if {$before >= -$step / 2} {
      break
    }
    set name [string map {. _} $inst_name]_clkfeed_delay$added
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins $head] -location $root_location \
      -buffer_name $name -net_name ${name}_clk
    incr added
    top_update
    set lateness [top_report "$inst_name +$added"]
    set step [expr {max(5.0, [top_balance $lateness $inst_name] - $before)}]
  }
  puts "top_cts: $inst_name feed delayed by $added buffers"
}
global_connect
top_update
set lateness [top_report final]

# Repair after the tree
source [file join $script_dir post_cts.tcl]
top_report repaired
