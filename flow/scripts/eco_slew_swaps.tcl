# Last slew misses by threshold swaps
# Each driver of a pin over its transition limit takes the next faster
# flavor of its own cell, which keeps its footprint and the routing. A
# round that breaks hold at the fast corner is undone.

foreach name {ECO_INPUT_ODB ECO_OUTPUT_ODB SBR_SDC SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR ECO_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_slew_swaps: $name is not set"
  }
}
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir clock_feeds.tcl]

# Read both corners and the routed top
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT_ODB)

# Extract as sign-off does
set ::eco_spef [file rootname $::env(ECO_OUTPUT_ODB)].spef
feed_extract $::env(ECO_INPUT_ODB) $::eco_spef
feed_read_spef $::eco_spef

set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
source $::env(SBR_SDC)

proc eco_refresh {} {
  feed_read_spef $::eco_spef
  sta::worst_slack_cmd max
}
proc eco_hold {} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1] {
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

# The cell that drives the net of a pin or port, by its database name
proc eco_slew_driver {pin_name} {
  set bterm [[ord::get_db_block] findBTerm $pin_name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] != 1} {
      error "eco_slew_swaps: cannot find the pin $pin_name"
    }
    set net [[sta::sta_to_db_pin $pins] getNet]
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}

set swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [eco_slew_pins]
  set hold [eco_hold]
  puts [format "eco_slew_swaps: round %d, %d pins over their limit, hold %.1f ps at fast" $round [llength $pins] $hold]
  if {[llength $pins] == 0} {
    break
  }
  set undo {}
  foreach pin $pins {
    set driver [eco_slew_driver $pin]
    if {$driver eq ""} {
      puts "eco_slew_swaps: $pin has no single driver"
      continue
    }
    set old [feed_swap $driver 1]
    if {$old ne ""} {
      puts "eco_slew_swaps: $pin, driver $driver from $old to [[[[ord::get_db_block] findInst $driver] getMaster] getName]"
      lappend undo $driver $old
    }
  }
  if {[llength $undo] == 0} {
    puts "eco_slew_swaps: no driver left to swap"
    break
  }
  eco_refresh
  set after_hold [eco_hold]
  if {$after_hold < min(0.0, $hold)} {
    foreach {name old} $undo {
      feed_master $name $old
    }
    eco_refresh
    puts [format "eco_slew_swaps: %d swaps undone (hold %.1f ps at fast)" [expr {[llength $undo] / 2}] $after_hold]
    break
  }
  incr swaps [expr {[llength $undo] / 2}]
}
set left [llength [eco_slew_pins]]
puts [format "eco_slew_swaps: %s mode, %d swaps, %d pins over their limit, hold %.1f ps at fast" \
  $::env(ECO_MODE) $swaps $left [eco_hold]]
write_db $::env(ECO_OUTPUT_ODB)
