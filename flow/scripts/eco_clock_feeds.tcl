# Clock feed trim on extracted parasitics

foreach name {ECO_INPUT_ODB ECO_OUTPUT_ODB SBR_SDC SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_clock_feeds: $name is not set"
  }
}
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir clock_feeds.tcl]
source [file join $script_dir via_resistance.tcl]

# Read both corners and the routed top
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# Extract as sign-off does
puts "eco_clock_feeds: via resistance on [sbr_set_via_resistance $::env(PLATFORM_DIR)] cut layers"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
set spef [file rootname $::env(ECO_OUTPUT_ODB)].spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
source $::env(SBR_SDC)

# Time on the extraction alone
proc top_update {} {
  sta::worst_slack_cmd max
}
top_update

# Find the feeds and their insertion delays
set corners [sta::scenes]
set ::sbr_macro_clocks {}
set insertion [dict create]
foreach inst_name {u_bank0 u_bank1 u_bank2 u_bank3 u_header} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_clock_feeds: no partition $inst_name"
  }
  lappend ::sbr_macro_clocks [list $inst_name clk]
  foreach corner $corners {
    dict set insertion $inst_name $corner [lindex [top_insertion [[$inst getMaster] getName] $corner] 0]
  }
}
set boundary_pins [dict create]
foreach entry $::sbr_macro_clocks {
  set inst_name [lindex $entry 0]
  dict set boundary_pins $inst_name [top_boundary_registers $inst_name]
}
set clock_derate 1.05

# Cells that each swap may move
# Threshold flavors share a footprint and pin shapes, so a swap needs no new
# wire. Slowest first.
set flavors {R L SL}
proc eco_cells {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
proc eco_swap {inst_name step} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set master [[$inst getMaster] getName]
  regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavor
  set index [expr {[lsearch {R L SL} $flavor] + $step}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set target ${base}_ASAP7_75t_[lindex {R L SL} $index]
  replace_cell $inst_name $target
  return $master
}

# Score the balance
# Each feed counts by its lateness at every corner. The feeds' wires scale
# less from fast to slow than the partitions' trees, and the flavors scale
# differently, so a mix of flavors can bring both corners closer.
proc eco_feed_cost {lateness inst_name} {
  set cost 0.0
  foreach value [dict values [dict get $lateness $inst_name]] {
    set cost [expr {$cost + $value * $value}]
  }
  return $cost
}
proc eco_cost {lateness} {
  set cost 0.0
  foreach inst_name [dict keys $lateness] {
    set cost [expr {$cost + [eco_feed_cost $lateness $inst_name]}]
  }
  return $cost
}
set lateness [top_report routed]
set start_cost [eco_cost $lateness]

# Move the register tree as a whole
# A slower root delay moves every boundary's top registers later, which
# helps while the feeds are late on average.
set swaps 0
set improved 1
while {$improved} {
  set improved 0
  set mean [expr {[tcl::mathop::+ {*}[lmap name [dict keys $lateness] {top_balance $lateness $name}]] / [dict size $lateness]}]
  set step [expr {$mean > 0 ? -1 : 1}]
  foreach name [eco_cells clk_root_delay*] {
    set before [eco_cost $lateness]
    set old [eco_swap $name $step]
    if {$old eq ""} {
      continue
    }
    top_update
    set trial [top_report "root $name"]
    if {[eco_cost $trial] < $before} {
      set lateness $trial
      incr swaps
      set improved 1
      break
    }
    replace_cell $name $old
    top_update
  }
}
puts "eco_clock_feeds: $swaps root delay swaps"

# Trim each feed
# The feed's own cells move only its partition's pin, so the boundary means
# stay as they are and each swap is kept while it brings the feed closer.
foreach inst_name [dict keys $lateness] {
  set prefix [string map {. _} $inst_name]_clkfeed
  set improved 1
  while {$improved} {
    set improved 0
    set before [eco_feed_cost $lateness $inst_name]
    foreach {name step} [concat {*}[lmap cell [eco_cells ${prefix}_*] {list $cell 1 $cell -1}]] {
      set old [eco_swap $name $step]
      if {$old eq ""} {
        continue
      }
      top_update
      set trial [top_report "$inst_name $name"]
      if {[eco_feed_cost $trial $inst_name] < $before - 1.0} {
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
proc eco_clock_gap {} {
  set gaps {}
  foreach corner [sta::scenes] {
    lappend gaps [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival tck $corner]}]
  }
  return [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
}
set gap [eco_clock_gap]
puts [format "eco_clock_feeds: tck registers %+.1f ps ahead of the clk registers" $gap]
set improved 1
while {$improved} {
  set improved 0
  set step [expr {$gap > 0 ? -1 : 1}]
  foreach name [eco_cells tck_root_delay*] {
    set old [eco_swap $name $step]
    if {$old eq ""} {
      continue
    }
    top_update
    set trial [eco_clock_gap]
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
puts [format "eco_clock_feeds: tck registers %+.1f ps ahead of the clk registers after the swaps" $gap]

set lateness [top_report final]
puts [format "eco_clock_feeds: %d swaps, balance cost %.0f ps2 before and %.0f ps2 after" \
  $swaps $start_cost [eco_cost $lateness]]
write_db $::env(ECO_OUTPUT_ODB)
