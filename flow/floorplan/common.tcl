# Floorplan procedures

proc fp_dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc fp_um {value} {
  return [expr {double($value) / [fp_dbu]}]
}

# Core and die edges in um, as a dict of x0 y0 x1 y1
proc fp_rect {kind} {
  set block [ord::get_db_block]
  if {$kind eq "core"} {
    set rect [$block getCoreArea]
  } else {
    set rect [$block getDieArea]
  }
  return [dict create \
    x0 [fp_um [$rect xMin]] y0 [fp_um [$rect yMin]] \
    x1 [fp_um [$rect xMax]] y1 [fp_um [$rect yMax]]]
}

# Find the macro of a memory wrapper or the instance of a partition
proc fp_find_macro {name} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set inst_name [$inst getName]
    if {$inst_name eq $name || [regexp "^[string map {. \\.} $name]\[./\]u_macro\$" $inst_name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $name"
  }
  return [lindex $found 0]
}

proc fp_macro_size {inst} {
  set master [$inst getMaster]
  return [list [fp_um [$master getWidth]] [fp_um [$master getHeight]]]
}

# Place a macro at a lower-left corner in um and fix it
# The fakeram pins are on the M4 grid only when the origin is, so the corner
# is moved down to the track pitch rather than rounded past a core edge.
proc fp_place_macro {inst x y orient} {
  set pitch [fp_um [[[ord::get_db_tech] findLayer M4] getPitch]]
  set y [expr {floor($y / $pitch + 1e-6) * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-22s %-6s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] \
    [$inst getOrient] [fp_um [$box xMin]] [fp_um [$box yMin]] [fp_um [$box xMax]] [fp_um [$box yMax]]]
}

# Reserve room for hold buffers in front of a macro's pin edge
# The fakeram pins sit on the west edge in R0, so they face east when the
# macro is mirrored (MY). The strip is a soft blockage, which global
# placement leaves empty and repair and legalization may still use.
proc fp_pin_keepout {inst halo buffers fill} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
  set buffer_area [expr {[fp_um [$buffer getWidth]] * [fp_um [$buffer getHeight]]}]
  lassign [fp_macro_size $inst] width height
  set depth [expr {$inputs * $buffers * $buffer_area / ($height * $fill)}]

  set box [$inst getBBox]
  set x0 [fp_um [$box xMin]]
  set x1 [fp_um [$box xMax]]
  set y0 [fp_um [$box yMin]]
  set y1 [fp_um [$box yMax]]
  switch [$inst getOrient] {
    R0 {
      set strip [list [expr {$x0 - $halo - $depth}] $y0 [expr {$x0 - $halo}] $y1]
    }
    MY {
      set strip [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $depth}] $y1]
    }
    default {
      error "floorplan: [$inst getName] in [$inst getOrient] has its pins off the logic"
    }
  }
  set dbu [fp_dbu]
  lassign $strip sx0 sy0 sx1 sy1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($sx0 * $dbu)}] [expr {round($sy0 * $dbu)}] \
    [expr {round($sx1 * $dbu)}] [expr {round($sy1 * $dbu)}]]
  $blockage setSoft
  puts [format "floorplan: %-22s %3d inputs, keep-out %.2f um beside its pins" \
    [$inst getName] $inputs $depth]
}

# Hard placement blockage over a rectangle in um
proc fp_hard_blockage {x0 y0 x1 y1} {
  set dbu [fp_dbu]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Ports of a list of buses, each in ascending bit order
proc fp_ports {names} {
  set block [ord::get_db_block]
  set ordered {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set bterm_name [$bterm getName]
      if {$bterm_name eq $name} {
        lappend bits [list -1 $bterm_name]
      } elseif {[regexp "^[string map {\[ \\\[ \] \\\]} $name]\\\[(\[0-9\]+)\\\]\$" $bterm_name -> bit]} {
        lappend bits [list $bit $bterm_name]
      }
    }
    if {$bits eq {}} {
      error "floorplan: no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

# Tracks of a layer across an edge, in um, clear of the level's straps
# Each strap pair is given as offset, extent and pitch from the core origin.
proc fp_free_tracks {layer axis low high straps} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$axis eq "x"} {
    set tracks [$grid getGridX]
    set origin [dict get [fp_rect core] x0]
  } else {
    set tracks [$grid getGridY]
    set origin [dict get [fp_rect core] y0]
  }
  set clearance 0.2
  set free {}
  foreach track $tracks {
    set position [fp_um $track]
    if {$position < $low || $position > $high} {
      continue
    }
    set clear 1
    foreach strap $straps {
      lassign $strap offset extent pitch
      set phase [expr {fmod($position - $origin - $offset, $pitch)}]
      if {$phase < 0} {
        set phase [expr {$phase + $pitch}]
      }
      if {$phase > $pitch - $clearance || $phase < $extent + $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  return $free
}

# Strap pair of a layer from the level's settings, as offset, extent and pitch
proc fp_straps {layer} {
  lassign $::env(SBR_STRAPS_$layer) offset width spacing pitch
  return [list $offset [expr {2 * $width + $spacing}] $pitch]
}

# Spread ports along one die edge, west to east or south to north
proc fp_edge_pins {ports edge layer low high {straps {}}} {
  set die [fp_rect die]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [fp_um [$tech_layer getWidth]]
  set length 0.24
  if {$edge eq "south" || $edge eq "north"} {
    set free [fp_free_tracks $layer x $low $high $straps]
  } else {
    set free [fp_free_tracks $layer y $low $high $straps]
  }
  set count [llength $ports]
  set slots [llength $free]
  if {$count > $slots} {
    error "floorplan: $count ports for $slots free $layer tracks on the $edge edge"
  }
  set index 0
  foreach port $ports {
    set position [lindex $free [expr {int(($index + 0.5) * $slots / $count)}]]
    switch $edge {
      south { set location [list $position [dict get $die y0]] }
      north { set location [list $position [dict get $die y1]] }
      west  { set location [list [dict get $die x0] $position] }
      east  { set location [list [dict get $die x1] $position] }
    }
    if {$edge eq "south" || $edge eq "north"} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: %4d ports on the %s edge (%s) from %.2f to %.2f um" \
    $count $edge $layer $low $high]
}

# Place one port at an exact position on an edge
proc fp_pin_at {port edge layer position} {
  set die [fp_rect die]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [fp_um [$tech_layer getWidth]]
  switch $edge {
    south { set location [list $position [dict get $die y0]] }
    north { set location [list $position [dict get $die y1]] }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size [list $width 0.24] \
    -force_to_die_boundary
}

# Stop if a port was left to the pin placer
proc fp_check_pins {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      lappend missing [$bterm getName]
    }
  }
  if {$missing ne {}} {
    error "floorplan: [llength $missing] ports have no place: [lrange $missing 0 9]"
  }
}
