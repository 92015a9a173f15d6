# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

proc scan_is_buffer {master_name} {
  return [regexp {^(BUFx|HB[1-4]x|CKBUF)} $master_name]
}

proc scan_is_inverter {master_name} {
  return [regexp {^(INVx|CKINV)} $master_name]
}

# Follow a clock pin up through buffers, inverters and clock gates to its
# source, which is a port or the output pin of some other cell.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "undriven:[$net getName]" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[scan_is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[scan_is_inverter $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {^ICGx} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
  }
  return [list "unknown" $inverted]
}

# Find the pin that a tied scan output hangs on: walk back from the port
# through buffers to the net of a tie cell, and return the pin that reads
# that net, with the tie cell. An output that reaches no tie is not free.
proc scan_tied_sink {bterm} {
  set sink $bterm
  set net [$bterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(LO|HI)x} $master]} {
      return [list $sink $inst]
    }
    if {![scan_is_buffer $master]} {
      return {}
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  return {}
}

# Follow a scan input port forward through the input buffer, if any
proc scan_head_net {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![scan_is_buffer [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

proc scan_output_net {inst} {
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"]
  }
  return [$qn getNet]
}

# Find this level's own chains
# A chain is this level's own when its scan_out is still tied low, as the RTL
# leaves it. At the top the partition chains already reach their ports.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    set tied [scan_tied_sink $bterm]
    if {$tied ne {}} {
      set scan_in_port [$block findBTerm "scan_in\[$index\]"]
      if {$scan_in_port eq "NULL"} {
        error "scan_stitch: $design has scan_out\[$index\] but no scan_in\[$index\]"
      }
      dict set chain_ports $index [list $scan_in_port [lindex $tied 0] [lindex $tied 1]]
    }
  }
}
set chain_indices [lsort -integer [dict keys $chain_ports]]
set chain_count [llength $chain_indices]
if {$chain_count == 0} {
  error "scan_stitch: $design has no tied scan_out port left to stitch"
}
puts "scan_stitch: $design has $chain_count chains of its own: [lindex $chain_indices 0] to [lindex $chain_indices end]"

# Find the chains that run through partitions
# Such a chain passes a plain head register between its scan_in port and the
# partition's scan_in pin, and a plain tail register between the partition's
# scan_out pin and its scan_out port. The RTL holds both, and the level names
# them in DFT_PLAIN_FLOP_PATTERN, so they stay off the level's own chains.
proc scan_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![scan_is_buffer $master] && ![scan_is_inverter $master]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[scan_is_buffer $master] || [scan_is_inverter $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set plain_pattern {^$}
if {[info exists ::env(DFT_PLAIN_FLOP_PATTERN)] && $::env(DFT_PLAIN_FLOP_PATTERN) ne ""} {
  set plain_pattern $::env(DFT_PLAIN_FLOP_PATTERN)
}
# Place a chain's head register just outside its partition pin
# Global placement leaves a register between a die-edge scan port and a
# partition pin anywhere in their box, and put most head registers in the
# strip under the header, 100 um from any other top register, where the tree
# gave two of them a leaf of their own about 80 ps after the boundary mean.
# Beside the partition pin they sit among the boundary's other port
# registers. The long wire from the die-edge port has the input's 600 ps in
# func and the shift period in shift, and the flow's repair buffers it.
# Tail registers stay where global placement puts them, near their scan_out
# ports: beside the partition pin, the wire to the port missed the output's
# 450 ps budget by 56 ps in a trial. Detailed placement legalizes the heads.
proc scan_place_beside {inst pin partition} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [$partition getBBox]
  set gap [expr {round(1.5 * $dbu)}]
  set sides [list \
    [list [expr {abs($x - [$macro xMin])}] [expr {[$macro xMin] - $gap}] $y] \
    [list [expr {abs([$macro xMax] - $x)}] [expr {[$macro xMax] + $gap}] $y] \
    [list [expr {abs($y - [$macro yMin])}] $x [expr {[$macro yMin] - $gap}]] \
    [list [expr {abs([$macro yMax] - $y)}] $x [expr {[$macro yMax] + $gap}]]]
  lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
  set master [$inst getMaster]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set partition_chains [dict create]
set head_flop [dict create]
set end_flop [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index] || [dict exists $chain_ports $index]} {
    continue
  }
  set tail_pin [scan_source [$bterm getNet]]
  if {$tail_pin eq {}} {
    continue
  }
  set tail [$tail_pin getInst]
  if {[[$tail getMaster] isBlock]} {
    error "scan_stitch: scan_out\[$index\] comes from [$tail getName] without a tail register"
  }
  if {![regexp $plain_pattern [$tail getName]]} {
    continue
  }

  # Tail register, fed by the partition's scan_out pin
  set exit_pin [scan_source [[$tail findITerm D] getNet]]
  if {$exit_pin eq {} || ![[[$exit_pin getInst] getMaster] isBlock]
      || ![regexp {^scan_out\[([0-9]+)\]$} [[$exit_pin getMTerm] getName] -> segment]} {
    error "scan_stitch: tail register [$tail getName] of scan_out\[$index\] is not fed by a partition's scan_out pin"
  }
  set partition [$exit_pin getInst]

  # Head register, alone on the scan_in port and alone on the partition's pin
  set scan_in_port [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in_port eq "NULL"} {
    error "scan_stitch: $design has scan_out\[$index\] but no scan_in\[$index\]"
  }
  set loads [scan_sinks [$scan_in_port getNet]]
  set head [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  if {$head eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D" || ![regexp $plain_pattern [$head getName]]} {
    error "scan_stitch: scan_in\[$index\] does not reach a head register alone"
  }
  set loads [scan_sinks [[$head findITerm QN] getNet]]
  if {[llength $loads] != 1 || [[lindex $loads 0] getInst] ne $partition
      || [[[lindex $loads 0] getMTerm] getName] ne "scan_in\[$segment\]"} {
    error "scan_stitch: head register [$head getName] does not feed [$partition getName]/scan_in\[$segment\] alone"
  }

  # Both registers on the partition's clock
  set root [lindex [scan_clock_root [$partition findITerm clk]] 0]
  foreach flop [list $head $tail] {
    if {[lindex [scan_clock_root [$flop findITerm CLK]] 0] ne $root} {
      error "scan_stitch: [$flop getName] is not clocked like [$partition getName]"
    }
  }
  dict set partition_chains $index [list $bterm $partition $segment]
  dict set head_flop $index $head
  dict set end_flop $index $tail
  scan_place_beside $head [$partition findITerm "scan_in\[$segment\]"] $partition
}
puts "scan_stitch: $design has [dict size $partition_chains] chains through partitions, each between a head and a tail register"

# Read the partitions' own chain lengths
# Each partition's scan_chains.txt lies in its results folder beside the
# views folder that ADDITIONAL_LEFS names.
set segment_length [dict create]
set partition_masters [lsort -unique [lmap {index entry} $partition_chains {[[lindex $entry 1] getMaster] getName}]]
foreach master $partition_masters {
  set found ""
  foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] {
    if {[file rootname [file tail $lef]] eq $master} {
      set found [file join [file dirname [file dirname $lef]] results $::env(PLATFORM) $master base scan_chains.txt]
    }
  }
  if {$found eq "" || ![file readable $found]} {
    puts "scan_stitch: warning, no chain list of $master, its segment lengths are unknown"
    continue
  }
  set in [open $found]
  while {[gets $in line] >= 0} {
    if {[regexp {^chain ([0-9]+) \S+ \S+ length ([0-9]+)} $line -> segment length]} {
      dict set segment_length $master $segment $length
    }
  }
  close $in
  puts "scan_stitch: segment lengths of $master from $found"
}

# Collect the scan flops with place and clock
set core [$block getCoreArea]
set core_y0 [$core yMin]
set core_height [expr {[$core yMax] - $core_y0}]
set flop_info [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [scan_clock_root [$inst findITerm CLK]] root inverted
  if {$inverted} {
    set edge [expr {$edge eq "H" ? "L" : "H"}]
  }
  dict set flop_info $inst [list $x $y "$root/$edge"]
}
if {$unplaced > 0} {
  error "scan_stitch: $unplaced scan flops are not placed, so chains cannot follow placement"
}
puts "scan_stitch: [dict size $flop_info] scan flops"

# Pair each synchronizer first stage with its second stage
# A first stage must feed only the next flop, so it stands directly ahead of
# its own second stage in the chain and never at a chain's end.
set sync_pattern {_sync\.meta([^A-Za-z0-9_]|_reg|$)}
if {[info exists ::env(DFT_SYNC_FIRST_PATTERN)]} {
  set sync_pattern $::env(DFT_SYNC_FIRST_PATTERN)
}
set second_of [dict create]
dict for {inst info} $flop_info {
  if {![regexp $sync_pattern [$inst getName]]} {
    continue
  }
  set seconds {}
  set nets [list [scan_output_net $inst]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$load getMaster] getName]
      if {[regexp {^SDF} $master] && $pin eq "D"} {
        lappend seconds $load
      } elseif {[$iterm isInputSignal] && ([scan_is_buffer $master] || [scan_is_inverter $master])} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  if {[llength $seconds] != 1} {
    error "scan_stitch: synchronizer stage [$inst getName] feeds [llength $seconds] flops, not one"
  }
  dict set second_of $inst [lindex $seconds 0]
}
set is_second [dict create]
dict for {first second} $second_of {
  dict set is_second $second 1
}
puts "scan_stitch: [dict size $second_of] synchronizers kept as pairs"

# Report how far the partition chain registers lie from their ports
proc scan_port_distance {block inst port_name} {
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set flop [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax] - [$flop xMin] - [$flop xMax]) / 2.0)
                + abs(([$box yMin] + [$box yMax] - [$flop yMin] - [$flop yMax]) / 2.0)}]
}
if {[dict size $partition_chains] > 0} {
  set head_distances [lmap {index head} $head_flop {scan_port_distance $block $head "scan_in\[$index\]"}]
  set tail_distances [lmap {index tail} $end_flop {scan_port_distance $block $tail "scan_out\[$index\]"}]
  puts [format "scan_stitch: head registers %.1f to %.1f um from scan_in, tail registers %.1f to %.1f um from scan_out" \
    [expr {[tcl::mathfunc::min {*}$head_distances] / $dbu}] [expr {[tcl::mathfunc::max {*}$head_distances] / $dbu}] \
    [expr {[tcl::mathfunc::min {*}$tail_distances] / $dbu}] [expr {[tcl::mathfunc::max {*}$tail_distances] / $dbu}]]
}

# Group by clock
# A unit is one flop, or a synchronizer pair placed at its first stage.
set groups [dict create]
dict for {inst info} $flop_info {
  if {[dict exists $is_second $inst]} {
    continue
  }
  lassign $info x y clock
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  dict lappend groups $clock [list $members $x $y]
}
set main_clock ""
set main_size -1
dict for {clock units} $groups {
  set size 0
  foreach unit $units {
    incr size [llength [lindex $unit 0]]
  }
  dict set group_size $clock $size
  puts "scan_stitch: clock $clock has $size flops"
  if {$size > $main_size} {
    set main_clock $clock
    set main_size $size
  }
}
foreach clock [dict keys $groups] {
  if {[dict size $groups] > 1 && [string match */L $clock]} {
    error "scan_stitch: falling-edge flops on $clock would need their own chain order"
  }
}

# Order units in a serpentine
# Bands run east and west, two for each chain, and alternate direction so
# that a chain never jumps back across the block.
set band_count [expr {2 * $chain_count}]
set band_height [expr {double($core_height) / $band_count}]
proc scan_serpentine {units core_y0 band_height band_count} {
  set keyed {}
  foreach unit $units {
    lassign $unit members x y
    set band [expr {int(($y - $core_y0) / $band_height)}]
    set band [expr {max(0, min($band_count - 1, $band))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $members $band $along]
  }
  # lsort is a merge sort, so the second sort keeps the order along each band
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set order {}
  foreach unit $keyed {
    lappend order [lindex $unit 0]
  }
  return $order
}

# Order the main clock
set total_flops [dict size $flop_info]
set spliced_count [dict size $end_flop]
set mean_length [expr {double($total_flops) / $chain_count}]
set main_order [scan_serpentine [dict get $groups $main_clock] $core_y0 $band_height $band_count]

# A level with many gated domains orders them region by region instead
if {[info exists ::env(SCAN_ORDER_DOMAINS)] && $::env(SCAN_ORDER_DOMAINS)} {
  source [file join [file dirname [info script]] scan_domains.tcl]
}
set main_flat {}
foreach unit $main_order {
  lappend main_flat {*}$unit
}

# Order a small group from the flop it joins, always to the nearest unit
proc scan_nearest_order {units start_x start_y} {
  set order {}
  set x $start_x
  set y $start_y
  while {[llength $units] > 0} {
    set best 0
    set best_distance Inf
    for {set i 0} {$i < [llength $units]} {incr i} {
      lassign [lindex $units $i] members unit_x unit_y
      set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $units $best] members x y
    lappend order $members
    set units [lreplace $units $best $best]
  }
  return $order
}

# Put each other clock at the head of the nearest chain
# Such a group leads one chain, ahead of a lockup latch, and that chain takes
# fewer flops of the main clock. Every chain then ends on a main-clock flop,
# so each scan_out counts from the same clock tree.
set heads [dict create]
set main_count [llength $main_flat]
foreach clock [lsort [dict keys $groups]] {
  if {$clock eq $main_clock} {
    continue
  }
  if {[dict get $group_size $clock] > $mean_length} {
    error "scan_stitch: clock $clock has too many flops to share a chain"
  }
  set center_x 0.0
  set center_y 0.0
  foreach unit [dict get $groups $clock] {
    set center_x [expr {$center_x + [lindex $unit 1]}]
    set center_y [expr {$center_y + [lindex $unit 2]}]
  }
  set center_x [expr {$center_x / [llength [dict get $groups $clock]]}]
  set center_y [expr {$center_y / [llength [dict get $groups $clock]]}]
  set best {}
  set best_distance Inf
  for {set c 0} {$c < $chain_count} {incr c} {
    if {[dict exists $heads $c]} {
      continue
    }
    set first [lindex $main_flat [expr {int(round($c * double($main_count) / $chain_count))}]]
    lassign [dict get $flop_info $first] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$distance < $best_distance} {
      set best [list $c $x $y]
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "scan_stitch: more clocks than chains"
  }
  lassign $best c x y
  dict set heads $c [lreverse [scan_nearest_order [dict get $groups $clock] $x $y]]
  puts "scan_stitch: clock $clock leads chain [lindex $chain_indices $c]"
}

# Cut the main order at running boundaries
set chains [dict create]
set cut_position 0
set main_taken 0
set boundary 0.0
for {set c 0} {$c < $chain_count} {incr c} {
  set units {}
  if {[dict exists $heads $c]} {
    set units [dict get $heads $c]
  }
  set head_length [llength [concat {*}$units]]
  set boundary [expr {$boundary + $mean_length - $head_length}]
  while {$cut_position < [llength $main_order]} {
    set unit [lindex $main_order $cut_position]
    if {$c < $chain_count - 1 && $main_taken + [llength $unit] > round($boundary)} {
      break
    }
    lappend units $unit
    incr main_taken [llength $unit]
    incr cut_position
  }

  # Begin on a single flop, never on a synchronizer pair
  if {[llength [lindex $units 0]] > 1} {
    for {set u 1} {$u < [llength $units]} {incr u} {
      if {[llength [lindex $units $u]] == 1} {
        set units [linsert [lreplace $units $u $u] 0 [lindex $units $u]]
        break
      }
    }
  }
  dict set chains $c [concat {*}$units]
}

# Connect each chain
# A lockup latch (DLLx1, open while its clock is low) is clocked with the flop
# ahead of it, so the bit that flop launches is held through the high phase
# and the next clock takes it one edge later whatever their skew.
set lockup_total 0
set report {}
foreach c [lsort -integer [dict keys $chains]] {
  set index [lindex $chain_indices $c]
  lassign [dict get $chain_ports $index] scan_in_port sink tie
  set members [dict get $chains $c]
  set previous_net [scan_head_net $scan_in_port]
  # A scan input that reaches no buffer gets one at its pin, since a chain
  # whose first flop lies near the port would otherwise take the port
  # straight to an SI pin.
  if {$previous_net eq [$scan_in_port getNet]} {
    set buffer_name "scan_in_buffer_$index"
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $buffer_name]
    set buffer_net [odb::dbNet_create $block "${buffer_name}_y"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $buffer_net
    set box [[lindex [$scan_in_port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - [[$buffer getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - [[$buffer getMaster] getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan_stitch: chain $index takes scan_in\[$index\] through $buffer_name"
    set previous_net $buffer_net
  }
  set previous_clock ""
  set previous_inst ""
  set lockups 0
  set lines {}
  foreach inst $members {
    set clock [lindex [dict get $flop_info $inst] 2]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      regexp {_ASAP7_75t_(R|L|SL)$} [[$previous_inst getMaster] getName] -> vt
      set latch_name "scan_lockup_${index}_$lockups"
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] $latch_name]
      set latch_net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      lappend lines "lockup $latch_name [[$latch getMaster] getName] $previous_clock $clock"
      set previous_net $latch_net
      incr lockups
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous_net
    lassign [dict get $flop_info $inst] x y
    lappend lines [format "flop %s %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
      $clock [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set previous_net [scan_output_net $inst]
    set previous_clock $clock
    set previous_inst $inst
  }

  # Drive scan_out from the chain's last flop
  $sink disconnect
  $sink connect $previous_net
  set tie_net [[$tie findITerm [expr {[regexp {^TIELO} [[$tie getMaster] getName]] ? "L" : "H"}]] getNet]
  if {$tie_net ne "NULL" && [$tie_net getITermCount] == 1 && [$tie_net getBTermCount] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set clocks [lsort -unique [lmap line $lines {lindex [split $line] 3}]]
  set clocks [lsort -unique [lmap clock $clocks {lindex [split $clock /] 0}]]
  lappend report [list $index [llength $members] $lockups $clocks $lines]
  incr lockup_total $lockups
}

# Check the chains
set stitched 0
set longest 0
set bypass_on_chains 0
foreach entry $report {
  lassign $entry index length lockups clocks lines
  incr stitched $length
  set longest [expr {max($longest, $length)}]
  set bypass 0
  foreach line $lines {
    if {[string match "flop *bypass_q*" $line]} {
      incr bypass
    }
  }
  incr bypass_on_chains $bypass
  set flop_lines [lsearch -all -inline $lines "flop *"]
  set first [lindex [split [lindex $flop_lines 0]] 1]
  set last [lindex [split [lindex $flop_lines end]] 1]
  if {[regexp $sync_pattern $first]} {
    error "scan_stitch: chain $index begins on synchronizer stage $first"
  }
  if {[regexp $sync_pattern $last]} {
    error "scan_stitch: chain $index ends on synchronizer stage $last"
  }
  puts [format "scan_stitch: chain %2d  scan_in\[%d\] to scan_out\[%d\]  %5d flops  %d lockups  %s  %d bypass flops" \
    $index $index $index $length $lockups [join $clocks ,] $bypass]
}
set partition_report {}
dict for {index entry} $partition_chains {
  lassign $entry bterm partition segment
  set master [[$partition getMaster] getName]
  set length unknown
  if {[dict exists $segment_length $master $segment]} {
    set length [dict get $segment_length $master $segment]
  }
  set lines {}
  foreach flop [list [dict get $head_flop $index] [dict get $end_flop $index]] {
    lassign [scan_clock_root [$flop findITerm CLK]] clock inverted
    set box [$flop getBBox]
    lappend lines [format "flop %s %s %s/%s %.2f %.2f" [$flop getName] [[$flop getMaster] getName] $clock \
      [expr {$inverted ? "L" : "H"}] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set lines [linsert $lines 1 "partition [$partition getName] $master scan_in\[$segment\] scan_out\[$segment\] length $length"]
  lappend partition_report [list $index $length $clock $lines]
  puts [format "scan_stitch: chain %2d  scan_in\[%d\] to scan_out\[%d\]  %s, then %s %s flops, then %s" \
    $index $index $index [[dict get $head_flop $index] getName] [$partition getName] $length \
    [[dict get $end_flop $index] getName]]
}
set ratio [expr {$longest / $mean_length}]
puts [format "scan_stitch: %d flops on %d chains, mean %.1f, longest %d (%.3f of mean), %d lockup latches" \
  $stitched $chain_count $mean_length $longest $ratio $lockup_total]
puts "scan_stitch: $bypass_on_chains memory bypass flops on chains"
if {$stitched != $total_flops} {
  error "scan_stitch: [expr {$total_flops - $stitched}] scan flops are on no chain"
}
if {$ratio > 1.10} {
  error "scan_stitch: longest chain is over 110% of the mean"
}

# Check the clock gate test enables
set icg_count 0
set icg_off_scan_en 0
foreach inst [$block getInsts] {
  if {[regexp {^ICGx} [[$inst getMaster] getName]]} {
    incr icg_count
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![scan_is_buffer [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || [$block findBTerm scan_en] ni [$net getBTerms]} {
      puts "scan_stitch: clock gate [$inst getName] has SE off scan_en"
      incr icg_off_scan_en
    }
  }
}
puts "scan_stitch: $icg_count clock gates, $icg_off_scan_en with SE off scan_en"

# Write the chain order and the stitched netlist
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set out [open $chain_file w]
puts $out "# Generated by flow/dft/scan_stitch.tcl: scan chains of $design in shift order, scan_in first"
set records {}
foreach entry $report {
  lassign $entry index length lockups clocks lines
  lappend records [list $index "chain $index scan_in\[$index\] scan_out\[$index\] length $length lockups $lockups clocks [join $clocks ,]" $lines]
}
foreach entry $partition_report {
  lassign $entry index length clock lines
  set total [expr {[string is integer -strict $length] ? $length + 2 : "unknown"}]
  lappend records [list $index "chain $index scan_in\[$index\] scan_out\[$index\] length $total lockups 0 clocks $clock" $lines]
}
foreach record [lsort -integer -index 0 $records] {
  lassign $record index header lines
  puts $out $header
  foreach line $lines {
    puts $out "  $line"
  }
}
close $out
puts "scan_stitch: chain order written to $chain_file"
write_verilog [file join $::env(RESULTS_DIR) scan_stitched.v]
puts "scan_stitch: stitched netlist written to [file join $::env(RESULTS_DIR) scan_stitched.v]"
