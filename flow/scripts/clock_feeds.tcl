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

# Late rise arrival of a clock at a pin, in ps for each corner
# This is the arrival that the port skew check reads (arrival_max_rise, with
# the constraints' late derate). The midpoint of the early and late arrivals
# (::clock_arrival::at_vertex) scaled by the late derate under-read it: in
# the clean run of commit dcbcf06 a top register read 516.0 ps at SS as the
# midpoint, 541.8 ps scaled and 555.0 ps late, and u_header/clk 176.5,
# 185.3 and 188.5 ps, so the header's feed looked 9.5 ps later against its
# top registers than the check then read it.
proc top_arrival {pin_name {clock clk}} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set result [dict create]
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    lassign $key name corner
    if {$name ne $clock} {
      continue
    }
    set value [sta::time_sta_ui $seconds]
    if {![dict exists $result $corner] || $value > [dict get $result $corner]} {
      dict set result $corner $value
    }
  }
  return $result
}

# The arrivals are late arrivals, so the port tables' latencies compare with
# them as they are: no further derate.
set ::top_clock_derate 1.0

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

# Spread of a partition's port register latencies
# The offsets of the earliest and latest port registers from the table's
# mean, in ps, and their count. Without a table the partition counts as one
# register at its mean.
proc top_port_spread {master corner} {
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
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        return [dict create min [expr {[tcl::mathfunc::min {*}$values] - $mean}] \
          max [expr {[tcl::mathfunc::max {*}$values] - $mean}] n [llength $values]]
      }
    }
  }
  return [dict create min 0.0 max 0.0 n 1]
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

# Clock arrival at a boundary's top registers, for each corner
# A dict of corner -> mean, min, max and n, in ps.
proc top_boundary_stats {pin_names} {
  set stats [dict create]
  foreach pin_name $pin_names {
    set arrival [top_arrival $pin_name]
    if {[dict size $arrival] == 0} {
      error "top_cts: no clk arrival at $pin_name"
    }
    dict for {corner value} $arrival {
      if {![dict exists $stats $corner]} {
        dict set stats $corner [dict create sum 0.0 min $value max $value n 0]
      }
      set entry [dict get $stats $corner]
      dict set entry sum [expr {[dict get $entry sum] + $value}]
      dict set entry min [expr {min([dict get $entry min], $value)}]
      dict set entry max [expr {max([dict get $entry max], $value)}]
      dict set entry n [expr {[dict get $entry n] + 1}]
      dict set stats $corner $entry
    }
  }
  dict for {corner entry} $stats {
    dict set entry mean [expr {[dict get $entry sum] / [dict get $entry n]}]
    dict set stats $corner $entry
  }
  return $stats
}

# The port skew check's worst register on a boundary
# The check takes the top and partition registers of a boundary together,
# and reads each register's distance from their common mean. With the top
# registers' offsets from their own mean (tmin, tmax, nt) and the partition
# port registers' offsets from theirs (pmin, pmax, np), and the partition's
# mean late by L against the top's, the common mean lies np * L / (nt + np)
# after the top's, and the worst distance is the largest of four lines in L.
proc feed_worst {model late} {
  dict with model {
    set mean [expr {$np * $late / double($nt + $np)}]
    return [expr {max($tmax - $mean, $mean - $tmin, $pmax + $late - $mean, $mean - $pmin - $late)}]
  }
}

# The lateness at which the worst distance is least
# The worst distance is convex in L, so a ternary search finds its least.
proc feed_centre {model} {
  set low -200.0
  set high 200.0
  for {set step 0} {$step < 80} {incr step} {
    set a [expr {$low + ($high - $low) / 3.0}]
    set b [expr {$high - ($high - $low) / 3.0}]
    if {[feed_worst $model $a] <= [feed_worst $model $b]} {
      set high $b
    } else {
      set low $a
    }
  }
  return [expr {($low + $high) / 2.0}]
}

# Report the feeds against the register tree
# The partition's port register latencies come from the port skew tables,
# which read late arrivals with the constraints' 5% late derate, as
# top_arrival does. The derate (::top_clock_derate, 1.0) is kept as a
# parameter of the comparison.
#
# Each feed aims at the port skew check rather than at equal means. In the
# clean run of commit f613c15 the banks' port registers spread from 24 ps
# before their mean to 16 ps after it, and equal means left the earliest
# bank register 30.0 and 34.1 ps from the common mean at FF (30 ps allowed),
# where a bank 10 ps later would have met it. The lateness returned is
# therefore the partition's lateness less the lateness at which the check's
# worst register is least (feed_centre), at each corner; the model of each
# boundary is kept in ::feed_model for the trim's cost.
proc top_report {label} {
  upvar 1 insertion insertion corners corners clock_derate derate boundary_pins boundary_pins
  set lateness [dict create]
  foreach entry $::sbr_macro_clocks {
    set inst_name [lindex $entry 0]
    set master [[[ord::get_db_block] findInst $inst_name] getMaster]
    set arrival [top_arrival $inst_name/[lindex $entry 1]]
    set stats [top_boundary_stats [dict get $boundary_pins $inst_name]]
    set line [format "top_cts: %-10s %-8s" $label $inst_name]
    foreach corner $corners {
      set top [dict get $stats $corner]
      set spread [top_port_spread [$master getName] $corner]
      set model [dict create \
        tmin [expr {$derate * ([dict get $top min] - [dict get $top mean])}] \
        tmax [expr {$derate * ([dict get $top max] - [dict get $top mean])}] \
        nt [dict get $top n] pmin [dict get $spread min] pmax [dict get $spread max] np [dict get $spread n]]
      set late [expr {$derate * [dict get $arrival $corner] + [dict get $insertion $inst_name $corner] \
        - $derate * [dict get $top mean]}]
      set centre [feed_centre $model]
      dict set model centre $centre
      set ::feed_model($inst_name,$corner) $model
      dict set lateness $inst_name $corner [expr {$late - $centre}]
      append line [format "  %s pin %6.1f boundary %6.1f flops %+6.1f ps (aim %+5.1f, worst %4.1f)" $corner \
        [dict get $arrival $corner] [dict get $top mean] $late $centre [feed_worst $model $late]]
    }
    puts $line
  }
  set line [format "top_cts: %-10s top flops" $label]
  foreach corner $corners {
    append line [format "  %s mean %6.1f ps" $corner [mean_clock_arrival clk $corner]]
  }
  puts $line
  return $lateness
}

# Balance on the mean of the corners
# The BUFx2 delays scale 1.8 times from fast to slow and the partitions'
# port register latencies 1.7 times, so no count of buffers matches both
# corners. The feeds are set on the lateness (less each corner's best
# lateness, top_report) averaged over the corners.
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
  feed_master $inst_name ${base}_ASAP7_75t_[lindex {R L SL} $index]
  return $master
}

# Swap through the database, whose callbacks keep the parasitics estimator
# in step with the timer
proc feed_master {inst_name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "top_cts: no master $master_name"
  }
  if {![[[ord::get_db_block] findInst $inst_name] swapMaster $master]} {
    error "top_cts: cannot swap $inst_name to $master_name"
  }
}

# Score the balance
# Each feed counts by its cost at every corner (feed_value_cost). The feeds'
# wires scale less from fast to slow than the partitions' trees, and the
# flavors scale differently, so a mix of flavors can bring both corners
# closer.
proc feed_cost {lateness {names {}}} {
  if {$names eq ""} {
    set names [dict keys $lateness]
  }
  set cost 0.0
  foreach inst_name $names {
    dict for {corner value} [dict get $lateness $inst_name] {
      set cost [expr {$cost + [feed_value_cost $inst_name $corner $value]}]
    }
  }
  return $cost
}

# Cost of one boundary at one corner
# value is the lateness less the check's best lateness (top_report). Where
# the boundary has a model, a lateness whose worst register stays within
# feed_goal of the mean costs only a light pull towards the best lateness,
# and beyond that the excess counts squared. Other targets (the tck gap)
# count their value squared.
set ::feed_goal 24.0
proc feed_value_cost {target corner value} {
  if {![info exists ::feed_model($target,$corner)]} {
    return [expr {$value * $value}]
  }
  set model $::feed_model($target,$corner)
  set excess [expr {max(0.0, [feed_worst $model [expr {[dict get $model centre] + $value}]] - $::feed_goal)}]
  return [expr {10.0 * $excess * $excess + 0.1 * $value * $value}]
}

# Trim the feeds by threshold swaps
# The timer drops a net's parasitics when a cell on it is replaced, so
# top_update must annotate the whole design again. Each candidate swap is
# therefore tried alone and undone, its effect at every corner noted, and the
# set of swaps that best cancels the lateness is then applied at once. The
# root delays move every boundary's top registers and go first, then each
# feed's own cells, then the tck delays against the clk registers.
proc feed_measure {cells steps pins {clock clk}} {
  set before [dict create]
  foreach pin $pins {
    dict set before $pin [top_arrival $pin $clock]
    if {[dict size [dict get $before $pin]] == 0} {
      error "top_cts: no $clock arrival at $pin"
    }
  }
  set effects {}
  foreach name $cells {
    foreach step $steps {
      set old [feed_swap $name $step]
      if {$old eq ""} {
        continue
      }
      top_update
      set change [dict create]
      foreach pin $pins {
        set arrival [top_arrival $pin $clock]
        dict for {corner value} [dict get $before $pin] {
          dict set change $pin $corner [expr {[dict get $arrival $corner] - $value}]
        }
      }
      feed_master $name $old
      lappend effects [list $name $step $change]
    }
  }
  top_update
  return $effects
}

# Pick swaps while they lower the summed cost of the targets' errors
# error is a dict of target -> corner -> value, and an effect adds
# weight * change at its pin to each target that the pin moves. Each value
# is costed by feed_value_cost.
proc feed_select {error effects targets} {
  set chosen {}
  set used [dict create]
  while {1} {
    set best ""
    set best_cost 0.0
    foreach {target pin weight} $targets {
      dict for {corner value} [dict get $error $target] {
        set best_cost [expr {$best_cost + [feed_value_cost $target $corner $value]}]
      }
    }
    set start_cost $best_cost
    foreach effect $effects {
      lassign $effect name step change
      if {[dict exists $used $name]} {
        continue
      }
      set cost 0.0
      foreach {target pin weight} $targets {
        dict for {corner value} [dict get $error $target] {
          set value [expr {$value + $weight * [dict get $change $pin $corner]}]
          set cost [expr {$cost + [feed_value_cost $target $corner $value]}]
        }
      }
      if {$cost < $best_cost - 1.0} {
        set best $effect
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best name step change
    dict set used $name 1
    lappend chosen [list $name $step]
    foreach {target pin weight} $targets {
      dict for {corner value} [dict get $error $target] {
        dict set error $target $corner [expr {$value + $weight * [dict get $change $pin $corner]}]
      }
    }
  }
  return $chosen
}

proc feed_apply {chosen} {
  foreach swap $chosen {
    feed_swap {*}$swap
  }
  if {[llength $chosen] > 0} {
    top_update
  }
  return [llength $chosen]
}

proc feed_trim {label} {
  upvar 1 insertion insertion corners corners clock_derate clock_derate boundary_pins boundary_pins
  set lateness [top_report "$label start"]
  set start_cost [feed_cost $lateness]
  set swaps 0

  # Move the register tree as a whole
  # A root delay moves every top register by the same amount, read here at
  # one register on the first boundary.
  set reference [lindex [dict get $boundary_pins [lindex [dict keys $lateness] 0]] 0]
  set effects [feed_measure [feed_cells clk_root_delay*] {-1 1} [list $reference]]
  set targets {}
  foreach inst_name [dict keys $lateness] {
    lappend targets $inst_name $reference [expr {-$clock_derate}]
  }
  incr swaps [feed_apply [feed_select $lateness $effects $targets]]
  set lateness [top_report "$label root"]

  # Trim each feed
  foreach inst_name [dict keys $lateness] {
    set prefix [string map {. _} $inst_name]_clkfeed
    set pin $inst_name/clk
    set effects [feed_measure [feed_cells ${prefix}_*] {-1 1} [list $pin]]
    set error [dict create $inst_name [dict get $lateness $inst_name]]
    incr swaps [feed_apply [feed_select $error $effects [list $inst_name $pin $clock_derate]]]
  }
  set lateness [top_report "$label feeds"]

  # Keep the tck tree on the clk registers
  # The gap is the clk registers' mean less the tck registers' mean, and a
  # tck delay moves every tck register alike.
  set tck_cells [feed_cells tck_root_delay*]
  if {[llength $tck_cells] > 0} {
    set tck_reference [get_full_name [top_register_clock_pin [lindex [all_registers -clock tck] 0]]]
    set gap [dict create]
    foreach corner $corners {
      dict set gap $corner [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival tck $corner]}]
    }
    set effects [feed_measure $tck_cells {-1 1} [list $tck_reference] tck]
    incr swaps [feed_apply [feed_select [dict create tck $gap] $effects [list tck $tck_reference -1.0]]]
  }
  set gaps {}
  foreach corner $corners {
    lappend gaps [format "%s %+.1f ps" $corner [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival tck $corner]}]]
  }
  puts "top_cts: $label tck registers ahead of the clk registers: [join $gaps {, }]"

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
  set clock_derate $::top_clock_derate
}

# Extract a database into a SPEF in a session of its own
# The routing's patches would be lost from any database extracted in the
# calling session.
proc feed_extract {odb spef} {
  file delete -force $spef
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -no_splash -exit $::sbr_eco_extract_script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "top_cts: no SPEF written for $odb"
  }
}
set ::sbr_eco_extract_script [file join [file dirname [file normalize [info script]]] eco_extract.tcl]

# Annotate every corner from the extraction
# A SPEF read without -corner annotated the slow corner only in a session
# with both: the fast corner's hold then read 5 ps better than sign-off's
# (bank, func: +2.6 ps against sign-off's -2.6 ps on the same database).
proc feed_read_spef {spef} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}
