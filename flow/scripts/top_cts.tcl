# Partition clock feeds at the top

set script_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
set feed_master BUFx12f_ASAP7_75t_L
# The tck tree's delays
set delay_master BUFx2_ASAP7_75t_L
# Flavors of the clk delay chains
# The register tree is wire-heavy and scales less from FF to SS than a chain
# of buffers, so with like chains on both sides a partition that is balanced
# at SS arrives early at FF. In the clean run of commit f613c15 the bank
# feeds ended 16 ps earlier at FF than at SS against the top's registers,
# and a global route at commit edc2dab read 40 ps. A BUFx2 takes
# 1.96 times its FF delay at SS in RVT and 1.69 times in SLVT (Liberty, small
# load), so the register tree's root delays are RVT and the feeds' delays
# SLVT: at equal balance at SS, six feed delays and seven root delays of
# that build then leave a bank about 17 ps later at FF. The threshold swaps
# of the later trims move these one flavor either way.
set root_delay_master BUFx2_ASAP7_75t_R
set feed_delay_master BUFx2_ASAP7_75t_SL
set feed_spacing 90.0

if {![info exists ::sbr_macro_clocks] || [llength $::sbr_macro_clocks] == 0} {
  error "top_cts: no partition clock pins were saved, PRE_CTS_TCL must be cts_macro_clocks.tcl"
}

source [file join $script_dir clock_feeds.tcl]
source [file join $script_dir top_margin.tcl]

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
top_partition_margin
top_update

# Balance the register tree itself
# Every register of clk, at any node of the tree (cts_leaf_balance.tcl), up
# to the latest register. The partition chains' tail registers sit in a
# corner behind the tree builder's long-net repeaters, 25 to 40 ps after the
# other registers, and the port register check counts them on the u_bank0
# and u_header boundaries, so a lower percentile leaves those boundaries
# over 30 ps whatever their feeds. The target stops 60 ps after the 97th
# percentile, so that one stray register cannot hold back the whole tree.
source [file join $script_dir cts_leaf_balance.tcl]
proc top_balance_percentile {pin_names cap} {
  set corner [lindex [sta::scenes] 0]
  foreach scene [sta::scenes] {
    if {[string match -nocase *slow* $scene]} {
      set corner $scene
    }
  }
  set sorted [lsort -real [dict values [lb_arrivals $pin_names $corner]]]
  set last [expr {[llength $sorted] - 1}]
  set limit [expr {[lindex $sorted [expr {int(0.97 * $last)}]] + $cap}]
  set index $last
  while {$index > 0 && [lindex $sorted $index] > $limit} {
    incr index -1
  }
  puts [format "top_cts: register tree balanced to %.1f ps at the %s corner (latest %.1f ps, 97th percentile %.1f ps)" \
    [lindex $sorted $index] $corner [lindex $sorted end] [expr {$limit - $cap}]]
  return [expr {($index + 0.5) / $last}]
}
leaf_balance [lb_register_pins] 0 [top_balance_percentile [lb_register_pins] 60.0]
top_update

# Lift early registers one at a time
# leaf_balance delays whole branches, so a register that shares its clock
# net with later loads stays early. In the clean run of commit edfd8f2 two
# partition chain tail registers hung on a fifth-level net of the tree beside
# two leaf buffers. At SS, sign-off put one of them 62.9 ps ahead of the mean
# (50 ps allowed at a port register). The net's 45 um gave the other 83.8 ps
# of clock slew at TT (60 ps allowed). Each register more than lift_gap ahead of
# the median arrival at the slow corner gets a BUFx2 ahead of its clock
# pin, beside it, which also gives it a short clock net of its own. This
# repeats while a register stays that far ahead, up to max_rounds buffers.
#
# In the clean run of commit f613c15 one buffer took the two tail registers
# to 22 and 9 ps before the median on this placement estimate, but after
# routing the port skew check read them 44.1 and 33.8 ps before the mean at
# SS: they hang a level higher in the tree than the registers round them,
# and the estimate under-reads the leaf nets that the others have and they
# have not. A register that was lifted once is therefore lifted again while
# it stays more than settle_gap before the median.
proc top_lift_registers {pin_names lift_gap settle_gap max_rounds} {
  set master BUFx2_ASAP7_75t_L
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set corner [lindex [sta::scenes] 0]
  foreach scene [sta::scenes] {
    if {[string match -nocase *slow* $scene]} {
      set corner $scene
    }
  }
  set arrival [lb_arrivals $pin_names $corner]
  set sorted [lsort -real [dict values $arrival]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  puts [format "top_lift: median %.1f ps at the %s corner, registers earlier than %.1f ps are lifted" \
    $median $corner [expr {$median - $lift_gap}]]
  set inserted 0
  set lifted [dict create]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set early {}
    dict for {pin_name value} $arrival {
      set gap [expr {[dict exists $lifted $pin_name] ? $settle_gap : $lift_gap}]
      if {$value < $median - $gap} {
        lappend early $pin_name
      }
    }
    if {[llength $early] == 0} {
      break
    }
    set index 0
    foreach pin_name $early {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      set location [$inst getLocation]
      set name clk_lift_${round}_$index
      insert_buffer -buffer_cell $master -load_pins [get_pins $pin_name] \
        -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
        -buffer_name $name -net_name ${name}_clk
      puts [format "top_lift: round %d, %s at %.1f ps gets %s" $round $pin_name [dict get $arrival $pin_name] $name]
      dict set lifted $pin_name 1
      incr index
    }
    incr inserted $index
    lb_update
    set arrival [lb_arrivals $pin_names $corner]
  }
  global_connect
  lb_update
  puts "top_lift: $inserted buffers ahead of single registers"
  foreach scene [sta::scenes] {
    lb_report lifted $pin_names $scene
  }
  return $inserted
}
top_lift_registers [lb_register_pins] 25.0 5.0 6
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
# stages are kept. The last buffer stands at the clk pin: the partitions'
# views take an ideal edge at clk, and a feed that ended 50 to 90 um from
# the pin gave it a 97 to 158 ps edge at SS after the tree (placement
# estimate) and made a bank capture 14 ps later flat than alone; with the
# buffer at the pin the edge was 21 to 24 ps at every partition.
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
  for {set index 0} {$index <= $count} {incr index} {
    set distance [expr {$index * $step}]
    lassign [lindex $points end] x y
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      if {$index == $count} {
        break
      }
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
  puts [format "top_cts: %-8s fed over %.0f um by %d buffers, the last at the pin" $inst_name $length [expr {$count + 1}]]
}
global_connect
top_update

# Find the top registers on each boundary
# Each feed is balanced to the mean of its own boundary's top registers,
# since the mean of all the top's flops lay 16 to 27 ps before it on four
# boundaries.
set boundary_pins [dict create]
foreach entry $::sbr_macro_clocks {
  set inst_name [lindex $entry 0]
  dict set boundary_pins $inst_name [top_boundary_registers $inst_name]
}

# Compare late arrivals
# The port skew tables and top_arrival both read late arrivals with the
# constraints' 5% derate, so they compare as they are.
set clock_derate $::top_clock_derate
set lateness [top_report feeds]

# Delay the register tree behind the latest partition
# Buffers go between the clk port and the tree's root while the latest-fed
# partition's flops are clocked after the top's (each partition's lateness
# less its best lateness, top_balance). A buffer that leaves that partition
# further early than it was late is taken out again. The first buffer moves
# the tree by more than the later ones: in the run of commit 7386872 the
# first moved the top's flops by 41.7 ps at SS and 20.0 at FF. The rule
# before this one stopped once the latest partition was within half of the
# last buffer's step, which left u_header 23.2 ps late at SS and 9.1 ps at
# FF there against its best lateness (worst register 41 ps from the mean at
# SS, 30 allowed), where a second buffer of about 23 and 12 ps would have
# brought it within a few ps; the later trims can only make the feeds slower.
# insert_buffer appends a number to the names that it is given, so the
# buffer is found as the driver of the net at one of its load pins.
proc top_remove_delay {load_pin} {
  set net [[sta::sta_to_db_pin [get_pins $load_pin]] getNet]
  set inst [[$net getFirstOutput] getInst]
  if {![string match clk_root_delay* [$inst getName]]} {
    error "top_cts: $load_pin is driven by [$inst getName], not by a root delay"
  }
  set in_net [[$inst findITerm A] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  puts "top_cts: [$inst getName] taken out"
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $net
}
set root_delays 0
set root_location [list $trunk_x [expr {$start_y + 1.0}]]
set step 15.0
while {$root_delays < 40} {
  set latest [tcl::mathfunc::max {*}[lmap name [dict keys $lateness] {top_balance $lateness $name}]]
  if {$latest <= 0.0} {
    break
  }
  set name clk_root_delay$root_delays
  insert_buffer -buffer_cell $root_delay_master -load_pins [get_pins $root_loads] -location $root_location \
    -buffer_name $name -net_name ${name}_clk
  incr root_delays
  top_update
  set lateness [top_report "root $root_delays"]
  set now [tcl::mathfunc::max {*}[lmap partition [dict keys $lateness] {top_balance $lateness $partition}]]
  set step [expr {max(5.0, $latest - $now)}]
  if {-$now > $latest} {
    puts [format "top_cts: root delay %d leaves the latest partition %.1f ps early against %.1f ps late without it" \
      $root_delays [expr {-$now}] $latest]
    top_remove_delay [lindex $root_loads 0]
    incr root_delays -1
    top_update
    set lateness [top_report "root $root_delays"]
    break
  }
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
    insert_buffer -buffer_cell $feed_delay_master -load_pins [get_pins $head] -location $root_location \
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

# Delay the tck tree to the register tree
# In shift and capture the tester pulses clk and tck together, so the tck
# registers are clocked with the top's clk registers. Alone the tck tree was
# about 75 ps against 355 ps of clk, and hold from u_tck into the MBIST
# request synchronizer missed by 348 ps in shift.
proc top_clock_gap {} {
  set gaps {}
  foreach corner [sta::scenes] {
    lappend gaps [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival tck $corner]}]
  }
  return [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
}
set tck_port [$block findBTerm tck]
set tck_loads {}
foreach iterm [[$tck_port getNet] getITerms] {
  lappend tck_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set tck_box [[lindex [$tck_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set tck_location [list \
  [expr {min(max([top_um [$tck_box xMin]], [top_um [$core xMin]] + 2.0), [top_um [$core xMax]] - 2.0)}] \
  [expr {min(max([top_um [$tck_box yMin]], [top_um [$core yMin]] + 2.0), [top_um [$core yMax]] - 2.0)}]]
set tck_delays 0
set gap [top_clock_gap]
puts [format "top_cts: tck registers %.1f ps ahead of the clk registers" $gap]
set tck_step 15.0
while {$tck_delays < 60 && $gap > $tck_step / 2} {
  set name tck_root_delay$tck_delays
  insert_buffer -buffer_cell $delay_master -load_pins [get_pins $tck_loads] -location $tck_location \
    -buffer_name $name -net_name ${name}_tck
  incr tck_delays
  top_update
  set before $gap
  set gap [top_clock_gap]
  set tck_step [expr {max(5.0, $before - $gap)}]
}
puts [format "top_cts: tck tree delayed by %d buffers, %.1f ps from the clk registers" $tck_delays $gap]
global_connect
top_update

# Repair after the tree
source [file join $script_dir post_cts.tcl]

# Hold margin at the partitions' scan inputs
# A hop from a top register into a partition's scan_in is short, and the
# fast views under-read its hold (top_margin.tcl). Routing and the routed
# feed trims took up to 28 ps from such a hop after the flow's repair, and
# no threshold swap mends it then. These pins carry data only in shift,
# where they have five core cycles of setup, so each takes delay cells at
# the pin until its hold slack in the flow's reading is 50 ps.
proc top_scan_in_hold {target max_rounds} {
  set master HB2xp67_ASAP7_75t_R
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [get_pins -quiet {u_bank*/scan_in* u_header/scan_in*} -filter "is_hierarchical == 0"]
  if {[llength $pins] == 0} {
    error "top_cts: no partition scan input for the scan hold margin"
  }
  unset_dont_use [get_lib_cells */$master]
  set inserted 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    estimate_parasitics -placement
    set short {}
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack]} {
        error "top_cts: no hold slack at [get_full_name $pin]"
      }
      if {$slack < $target} {
        lappend short $pin $slack
      }
    }
    if {[llength $short] == 0} {
      break
    }
    foreach {pin slack} $short {
      set name [get_full_name $pin]
      set iterm [sta::sta_to_db_pin $pin]
      lassign [top_center [$iterm getBBox]] x y
      set buffer scan_in_hold_${round}_$inserted
      insert_buffer -buffer_cell $master -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer -net_name ${buffer}_net
      puts [format "top_scan_in_hold: round %d, %s at %.1f ps hold slack gets %s" $round $name $slack $buffer]
      incr inserted
    }
  }
  set_dont_use [get_lib_cells */$master]
  estimate_parasitics -placement
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  puts [format "top_scan_in_hold: %d delay cells at %d partition scan inputs, worst hold slack %.1f ps (target %.1f)" \
    $inserted [llength $pins] $worst $target]
  if {$worst < $target} {
    puts "top_scan_in_hold: a scan input stays under the target after $max_rounds rounds"
  }
}
set scan_in_hold_target 50.0
top_scan_in_hold $scan_in_hold_target 12
global_connect

# Repair slew after the timing repair
# Setup repair may take buffers out of a long net. In the clean run of commit
# edfd8f2 it took five repeaters off a 250 um scan output net round the
# header, and upsized its driver. The placement estimate then gave 430 ps of
# slew at the net's load. A global route of that tree stage's database gave
# 190 ps there, with the same wire capacitance, so the repair after global
# routing leaves such a net, and sign-off extracted 414 ps (320 ps allowed). Slew and capacitance are repaired here once more, on the
# placement estimate, with the flow's margins.
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
top_update
top_report repaired
