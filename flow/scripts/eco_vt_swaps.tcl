# Last timing misses by threshold swaps

foreach name {ECO_INPUT_ODB ECO_OUTPUT_ODB SBR_SDC SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR ECO_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_vt_swaps: $name is not set"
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

# Read the sign-off mode's constraints
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
source $::env(SBR_SDC)

# A replaced cell loses its nets' parasitics, so the file is read again
proc eco_refresh {} {
  feed_read_spef $::eco_spef
  sta::worst_slack_cmd max
}
proc eco_slack {min_max corner} {
  set paths [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 -endpoint_path_count 1]
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Cells on the data paths of the misses
# Registers at a path's end and clock tree cells stay as they are.
proc eco_path_cells {min_max corner {slack_max 0.0}} {
  set cells [dict create]
  set paths [find_timing_paths -path_delay $min_max -corner $corner -slack_max $slack_max \
    -group_path_count 500 -endpoint_path_count 1]
  foreach path $paths {
    set points [get_property $path points]
    foreach point [lrange $points 0 end-1] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        dict set cells [$inst getName] 1
      }
    }
  }
  return [dict keys $cells]
}

# Swap rounds
# Setup misses at the slow corner take faster flavors while hold at the
# fast corner holds, and hold misses at either corner take slower flavors
# while setup at the slow corner holds. A round that breaks the other check
# is undone. Rounds go on until the slack reaches the target.
proc eco_rounds {min_max corner step guard_min_max guard_corner {target 0.0}} {
  set swaps 0
  for {set round 1} {$round <= 6} {incr round} {
    set slack [eco_slack $min_max $corner]
    set guard [eco_slack $guard_min_max $guard_corner]
    puts [format "eco_vt_swaps: round %d, %s slack %.1f ps at %s, %s slack %.1f ps at %s" \
      $round $min_max $slack $corner $guard_min_max $guard $guard_corner]
    if {$slack >= $target} {
      break
    }
    set undo {}
    foreach name [eco_path_cells $min_max $corner $target] {
      set old [feed_swap $name $step]
      if {$old ne ""} {
        lappend undo $name $old
      }
    }
    if {[llength $undo] == 0} {
      puts "eco_vt_swaps: no cell left to swap"
      break
    }
    eco_refresh
    set after [eco_slack $min_max $corner]
    set after_guard [eco_slack $guard_min_max $guard_corner]
    if {$after <= $slack || $after_guard < min(0.0, $guard)} {
      foreach {name old} $undo {
        feed_master $name $old
      }
      eco_refresh
      puts [format "eco_vt_swaps: %d swaps undone (%s slack %.1f ps, %s slack %.1f ps)" \
        [expr {[llength $undo] / 2}] $min_max $after $guard_min_max $after_guard]
      break
    }
    incr swaps [expr {[llength $undo] / 2}]
  }
  return $swaps
}

# Hold is mended at both corners, to a target of 2 ps. An input whose delay
# is a fixed time from the mean register can miss hold at the slow corner
# first, since its capture register's lateness grows with the corner's
# insertion delay. This extraction read such a hold 0.4 ps better than
# sign-off's, so the target leaves room for that difference.
set hold_target 2.0
set setup_swaps [eco_rounds max slow 1 min fast]
set hold_swaps [eco_rounds min fast -1 max slow $hold_target]
incr hold_swaps [eco_rounds min slow -1 max slow $hold_target]
puts [format "eco_vt_swaps: %s mode, %d setup and %d hold swaps, setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" \
  $::env(ECO_MODE) $setup_swaps $hold_swaps [eco_slack max slow] [eco_slack min fast] [eco_slack min slow]]
write_db $::env(ECO_OUTPUT_ODB)
