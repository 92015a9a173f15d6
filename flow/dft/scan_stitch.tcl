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
# Such a scan_out port is driven, through buffers, by a partition's own
# scan_out pin. Its scan_in port must reach the partition's scan_in pin of the
# same index.
proc scan_port_driver {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![scan_is_buffer [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set partition_chains [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index] || [dict exists $chain_ports $index]} {
    continue
  }
  set driver [scan_port_driver $bterm]
  if {$driver eq {} || ![[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set partition [$driver getInst]
  if {![regexp {^scan_out\[([0-9]+)\]$} [[$driver getMTerm] getName] -> segment]} {
    error "scan_stitch: scan_out\[$index\] is driven by [$partition getName]/[[$driver getMTerm] getName]"
  }
  set scan_in_port [$block findBTerm "scan_in\[$index\]"]
  set head [expr {$scan_in_port eq "NULL" ? "NULL" : [scan_head_net $scan_in_port]}]
  set entry [$partition findITerm "scan_in\[$segment\]"]
  if {$head eq "NULL" || $entry eq "NULL" || [$entry getNet] ne $head} {
    error "scan_stitch: scan_in\[$index\] does not reach [$partition getName]/scan_in\[$segment\]"
  }
  dict set partition_chains $index [list $bterm $partition $segment]
}
puts "scan_stitch: $design has [dict size $partition_chains] chains through partitions"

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

# End each partition chain on a top flop near its port
# The wire from the partition to the test ports is long, so a flop of the
# same clock next to each port takes it as a full-cycle path. Synchronizer
# stages are never used, and each flop leaves the top's own chains.
set candidates {}
dict for {inst info} $flop_info {
  if {![dict exists $second_of $inst] && ![dict exists $is_second $inst]} {
    lappend candidates $inst
  }
}
set pairs {}
dict for {index entry} $partition_chains {
  lassign $entry bterm partition segment
  lassign [scan_clock_root [$partition findITerm clk]] root inverted
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  foreach inst $candidates {
    lassign [dict get $flop_info $inst] x y clock
    if {$clock eq "$root/H"} {
      lappend near [list $inst [expr {abs($x - $port_x) + abs($y - $port_y)}]]
    }
  }
  foreach candidate [lrange [lsort -real -index 1 $near] 0 [dict size $partition_chains]] {
    lappend pairs [list $index {*}$candidate]
  }
}
set end_flop [dict create]
set taken [dict create]
foreach pair [lsort -real -index 2 $pairs] {
  lassign $pair index inst distance
  if {![dict exists $end_flop $index] && ![dict exists $taken $inst]} {
    dict set end_flop $index [list $inst $distance]
    dict set taken $inst 1
  }
}
set end_distances {}
set spliced_info [dict create]
dict for {index entry} $partition_chains {
  if {![dict exists $end_flop $index]} {
    error "scan_stitch: no free flop on the partition's clock to end chain $index"
  }
  lassign $entry bterm partition segment
  lassign [dict get $end_flop $index] inst distance
  # Move the partition side to a net of its own, because a netlist written
  # with the port's name on an inner net drives the port twice.
  set port_net [$bterm getNet]
  set segment_net [odb::dbNet_create $block "scan_segment_$index"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $segment_net
  }
  $bterm disconnect
  odb::dbNet_destroy $port_net
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $segment_net
  $bterm connect [scan_output_net $inst]
  lappend end_distances [expr {double($distance) / $dbu}]
  dict set spliced_info $inst [dict get $flop_info $inst]
  dict unset flop_info $inst
}
if {[llength $end_distances] > 0} {
  puts [format "scan_stitch: %d partition chains end on a top flop, %.1f to %.1f um from the port" \
    [llength $end_distances] [tcl::mathfunc::min {*}$end_distances] [tcl::mathfunc::max {*}$end_distances]]
}

# Begin each partition chain on a top flop near its port
# A scan input's delay counts from the top's register tree, which runs
# about 250 ps behind the partitions' clk pins, so the wire from the test
# pins to u_bank0 missed setup at 1 GHz. A flop beside the port takes that
# wire as a full-cycle path, as at the chain's end.
set pairs {}
dict for {index entry} $partition_chains {
  lassign $entry bterm partition segment
  lassign [scan_clock_root [$partition findITerm clk]] root inverted
  set port [$block findBTerm "scan_in\[$index\]"]
  set box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  foreach inst $candidates {
    if {[dict exists $taken $inst]} {
      continue
    }
    lassign [dict get $flop_info $inst] x y clock
    if {$clock eq "$root/H"} {
      lappend near [list $inst [expr {abs($x - $port_x) + abs($y - $port_y)}]]
    }
  }
  foreach candidate [lrange [lsort -real -index 1 $near] 0 [dict size $partition_chains]] {
    lappend pairs [list $index {*}$candidate]
  }
}
set head_flop [dict create]
foreach pair [lsort -real -index 2 $pairs] {
  lassign $pair index inst distance
  if {![dict exists $head_flop $index] && ![dict exists $taken $inst]} {
    dict set head_flop $index [list $inst $distance]
    dict set taken $inst 1
  }
}
set head_distances {}
dict for {index entry} $partition_chains {
  if {![dict exists $head_flop $index]} {
    error "scan_stitch: no free flop on the partition's clock to begin chain $index"
  }
  lassign $entry bterm partition segment
  lassign [dict get $head_flop $index] inst distance
  set pin [$partition findITerm "scan_in\[$segment\]"]
  set head [$pin getNet]
  $pin disconnect
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $head
  $pin connect [scan_output_net $inst]
  lappend head_distances [expr {double($distance) / $dbu}]
  dict set spliced_info $inst [dict get $flop_info $inst]
  dict unset flop_info $inst
}
if {[llength $head_distances] > 0} {
  puts [format "scan_stitch: %d partition chains begin on a top flop, %.1f to %.1f um from the port" \
    [llength $head_distances] [tcl::mathfunc::min {*}$head_distances] [tcl::mathfunc::max {*}$head_distances]]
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

# Join each other clock to the nearest chain end
# Such a group takes the head or the tail of one chain, behind or ahead of a
# lockup latch, and that chain takes fewer flops of the main clock.
set heads [dict create]
set tails [dict create]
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
    if {[dict exists $heads $c] || [dict exists $tails $c]} {
      continue
    }
    set head [lindex $main_flat [expr {int(round($c * double($main_count) / $chain_count))}]]
    set tail [lindex $main_flat [expr {int(round(($c + 1) * double($main_count) / $chain_count)) - 1}]]
    foreach end {head tail} flop [list $head $tail] {
      lassign [dict get $flop_info $flop] x y
      set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
      if {$distance < $best_distance} {
        set best [list $c $end $x $y]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "scan_stitch: more clocks than chains"
  }
  lassign $best c end x y
  set order [scan_nearest_order [dict get $groups $clock] $x $y]
  if {$end eq "head"} {
    set order [lreverse $order]
  }
  set flops {}
  foreach unit $order {
    lappend flops {*}$unit
  }
  dict set ${end}s $c $flops
  puts "scan_stitch: clock $clock joins the $end of chain [lindex $chain_indices $c]"
}

# Cut the main order at running boundaries
set chains [dict create]
set cut_position 0
set main_taken 0
set boundary 0.0
for {set c 0} {$c < $chain_count} {incr c} {
  set head {}
  set tail {}
  if {[dict exists $heads $c]} {
    set head [dict get $heads $c]
  }
  if {[dict exists $tails $c]} {
    set tail [dict get $tails $c]
  }
  set boundary [expr {$boundary + $mean_length - [llength $head] - [llength $tail]}]
  set segment {}
  while {$cut_position < [llength $main_order]} {
    set unit [lindex $main_order $cut_position]
    if {$c < $chain_count - 1 && $main_taken + [llength $unit] > round($boundary)} {
      break
    }
    lappend segment {*}$unit
    incr main_taken [llength $unit]
    incr cut_position
  }
  dict set chains $c [concat $head $segment $tail]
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
  set last [lindex [split [lindex $lines end]] 1]
  if {[regexp $sync_pattern $last]} {
    error "scan_stitch: chain $index ends on synchronizer stage $last"
  }
  puts [format "scan_stitch: chain %2d  scan_in\[%d\] to scan_out\[%d\]  %5d flops  %d lockups  %s  %d bypass flops" \
    $index $index $index $length $lockups [join $clocks ,] $bypass]
}
set partition_report {}
dict for {index entry} $partition_chains {
  lassign $entry bterm partition segment
  lassign [dict get $head_flop $index] first
  lassign [dict get $end_flop $index] inst
  set master [[$partition getMaster] getName]
  set length unknown
  if {[dict exists $segment_length $master $segment]} {
    set length [dict get $segment_length $master $segment]
  }
  set lines {}
  foreach flop [list $first $inst] {
    lassign [dict get $spliced_info $flop] x y clock
    lappend lines [format "flop %s %s %s %.2f %.2f" [$flop getName] [[$flop getMaster] getName] $clock \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set lines [linsert $lines 1 "partition [$partition getName] $master scan_in\[$segment\] scan_out\[$segment\] length $length"]
  if {[regexp $sync_pattern [$inst getName]]} {
    error "scan_stitch: chain $index ends on synchronizer stage [$inst getName]"
  }
  lappend partition_report [list $index $length [lindex [split $clock /] 0] $lines]
  puts [format "scan_stitch: chain %2d  scan_in\[%d\] to scan_out\[%d\]  %s, then %s %s flops, then %s" \
    $index $index $index [$first getName] [$partition getName] $length [$inst getName]]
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
