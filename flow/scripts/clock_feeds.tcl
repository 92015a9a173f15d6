# Partition clock feed procedures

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

# Find the top registers on a boundary
# These are the registers that meet the partition's port registers, found as
# the port skew check finds them: the ends of the paths through the
# partition's pins other than its clock.
proc top_register_clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}
proc top_boundary_registers {inst_name} {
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
  puts [format "top_cts: %-8s boundary has %d top registers" $inst_name [dict size $clock_pins]]
  return [dict keys $clock_pins]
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
proc top_report {label {boundaries {}}} {
  upvar 1 insertion insertion corners corners clock_derate derate boundary_pins boundary_pins
  set lateness [dict create]
  foreach entry $::sbr_macro_clocks {
    set inst_name [lindex $entry 0]
    set arrival [top_arrival $inst_name/[lindex $entry 1]]
    if {[dict exists $boundaries $inst_name]} {
      set boundary [dict get $boundaries $inst_name]
    } else {
      set boundary [top_boundary_mean [dict get $boundary_pins $inst_name]]
    }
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
  if {[dict size $boundaries] == 0} {
    set line [format "top_cts: %-10s top flops" $label]
    foreach corner $corners {
      append line [format "  %s mean %6.1f ps" $corner [mean_clock_arrival clk $corner]]
    }
    puts $line
  }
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

# Cells that each swap may move
# Threshold flavors share a footprint and pin shapes, so a swap needs no new
# wire. Slowest first.
proc feed_cells {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc feed_swap {inst_name step} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set master [[$inst getMaster] getName]
  regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavor
  set index [expr {[lsearch {R L SL} $flavor] + $step}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  replace_cell $inst_name ${base}_ASAP7_75t_[lindex {R L SL} $index]
  return $master
}

# Score the balance
# Each feed counts by its lateness at every corner. The feeds' wires scale
# less from fast to slow than the partitions' trees, and the flavors scale
# differently, so a mix of flavors can bring both corners closer.
proc feed_cost {lateness {names {}}} {
  if {$names eq ""} {
    set names [dict keys $lateness]
  }
  set cost 0.0
  foreach inst_name $names {
    foreach value [dict values [dict get $lateness $inst_name]] {
      set cost [expr {$cost + $value * $value}]
    }
  }
  return $cost
}

proc feed_clock_gap {} {
  set gaps {}
  foreach corner [sta::scenes] {
    lappend gaps [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival tck $corner]}]
  }
  return [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
}

# Trim the feeds by threshold swaps
# The root delays move every boundary's top registers and go first, then
# each feed's own cells, then the tck delays against the clk registers. A
# swap is kept while it lowers the cost, and top_update must retime the
# design with the parasitics of the stage.
proc feed_trim {label} {
  upvar 1 insertion insertion corners corners clock_derate clock_derate boundary_pins boundary_pins
  set lateness [top_report "$label start"]
  set start_cost [feed_cost $lateness]
  set swaps 0

  # Move the register tree as a whole
  # A root delay moves every top register by the same amount, so a trial
  # shifts the boundary means by the change at one register.
  set boundaries [dict create]
  foreach inst_name [dict keys $lateness] {
    dict set boundaries $inst_name [top_boundary_mean [dict get $boundary_pins $inst_name]]
  }
  set reference [lindex [dict get $boundary_pins [lindex [dict keys $lateness] 0]] 0]
  set reference_arrival [top_arrival $reference]
  set improved 1
  while {$improved} {
    set improved 0
    set mean [expr {[tcl::mathop::+ {*}[lmap name [dict keys $lateness] {top_balance $lateness $name}]] / [dict size $lateness]}]
    set step [expr {$mean > 0 ? -1 : 1}]
    foreach name [feed_cells clk_root_delay*] {
      set before [feed_cost $lateness]
      set old [feed_swap $name $step]
      if {$old eq ""} {
        continue
      }
      top_update
      set arrival [top_arrival $reference]
      set shifted [dict create]
      dict for {inst_name means} $boundaries {
        foreach corner $corners {
          dict set shifted $inst_name $corner [expr {[dict get $means $corner] \
            + [dict get $arrival $corner] - [dict get $reference_arrival $corner]}]
        }
      }
      set trial [top_report "$label $name" $shifted]
      if {[feed_cost $trial] < $before - 1.0} {
        set lateness $trial
        set boundaries $shifted
        set reference_arrival $arrival
        incr swaps
        set improved 1
        break
      }
      replace_cell $name $old
      top_update
    }
  }

  # Trim each feed
  # A feed's own cells move only its partition's pin, so the boundary means
  # stay as they are.
  foreach inst_name [dict keys $lateness] {
    set prefix [string map {. _} $inst_name]_clkfeed
    set improved 1
    while {$improved} {
      set improved 0
      set before [feed_cost $lateness $inst_name]
      foreach {name step} [concat {*}[lmap cell [feed_cells ${prefix}_*] {list $cell 1 $cell -1}]] {
        set old [feed_swap $name $step]
        if {$old eq ""} {
          continue
        }
        top_update
        set trial [top_report "$label $name" $boundaries]
        if {[feed_cost $trial $inst_name] < $before - 1.0} {
          set lateness $trial
          incr swaps
          set improved 1
          break
        }
        replace_cell $name $old
        top_update
      }
    }
  }

  # Keep the tck tree on the clk registers
  set gap [feed_clock_gap]
  set improved 1
  while {$improved} {
    set improved 0
    set step [expr {$gap > 0 ? -1 : 1}]
    foreach name [feed_cells tck_root_delay*] {
      set old [feed_swap $name $step]
      if {$old eq ""} {
        continue
      }
      top_update
      set trial [feed_clock_gap]
      if {abs($trial) < abs($gap)} {
        set gap $trial
        incr swaps
        set improved 1
        break
      }
      replace_cell $name $old
      top_update
    }
  }
  puts [format "top_cts: %s tck registers %+.1f ps ahead of the clk registers" $label $gap]

  set lateness [top_report "$label end"]
  puts [format "top_cts: %s %d swaps, balance cost %.0f ps2 before and %.0f ps2 after" \
    $label $swaps $start_cost [feed_cost $lateness]]
  return $swaps
}

# Read the feeds of a built top
# Sets the caller's corners, insertion, boundary_pins and clock_derate, and
# the partition clock pins, as the tree step left them.
proc feed_setup {} {
  upvar 1 insertion insertion corners corners clock_derate clock_derate boundary_pins boundary_pins
  set block [ord::get_db_block]
  set corners [sta::scenes]
  set ::sbr_macro_clocks {}
  set insertion [dict create]
  set boundary_pins [dict create]
  foreach inst_name {u_bank0 u_bank1 u_bank2 u_bank3 u_header} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "top_cts: no partition $inst_name"
    }
    lappend ::sbr_macro_clocks [list $inst_name clk]
    foreach corner $corners {
      dict set insertion $inst_name $corner [lindex [top_insertion [[$inst getMaster] getName] $corner] 0]
    }
    dict set boundary_pins $inst_name [top_boundary_registers $inst_name]
  }
  set clock_derate 1.05
}
