# Scan flop replacement

set db [ord::get_db]
set block [ord::get_db_block]
set design [$block getName]

# Find the scan enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "scan_replace: $design has no connected scan_en port"
}
set scan_en_net [$scan_en_port getNet]

# Sort the sequential cells
# DFFASRHQN has no scan twin, because no ASAP7 scan flop has an asynchronous
# set or reset. Such flops are listed and left off the chains.
# A level may keep named registers plain (DFT_PLAIN_FLOP_PATTERN), such as the
# top's partition chain ends, which shift through their D pins.
set plain_pattern {^$}
if {[info exists ::env(DFT_PLAIN_FLOP_PATTERN)] && $::env(DFT_PLAIN_FLOP_PATTERN) ne ""} {
  set plain_pattern $::env(DFT_PLAIN_FLOP_PATTERN)
}
set plain_flops {}
set kept_flops {}
set scan_flops {}
set async_flops {}
set latch_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x[1-4]_ASAP7_75t_(R|L|SL)$} $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^DFF[HL]QN?x[1-4]_ASAP7_75t_(R|L|SL)$} $master] && [regexp $plain_pattern [$inst getName]]} {
    lappend kept_flops $inst
  } elseif {[regexp {^DFF[HL]QN?x[1-4]_ASAP7_75t_(R|L|SL)$} $master]} {
    lappend plain_flops $inst
  } elseif {[regexp {^DFFASR} $master]} {
    lappend async_flops $inst
  } elseif {[regexp {^D[HL]Lx[1-3]_} $master]} {
    incr latch_count
  }
}
set flops_before [expr {[llength $plain_flops] + [llength $kept_flops] + [llength $scan_flops] + [llength $async_flops]}]
puts "scan_replace: $design has $flops_before flops: [llength $plain_flops] plain,\
  [llength $scan_flops] scan, [llength $async_flops] with asynchronous set or reset,\
  [llength $kept_flops] kept plain by name"
puts "scan_replace: $latch_count latch cells outside the clock gates"

# Swap each plain flop for its scan twin
# A DFF*Q cell (Q output, only x4) becomes SDF*x4 with an inverter ahead of D,
# so that QN of the scan flop carries the old Q. An inverter that already
# drives only that D is absorbed instead.
set inverters_added 0
set inverters_absorbed 0
foreach inst $plain_flops {
  set name [$inst getName]
  regexp {^DFF([HL])Q(N?)x([1-4])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge has_qn size vt
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no master SDF${edge}x${size}_ASAP7_75t_$vt for $name"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  if {$has_qn eq "N"} {
    set out_net [[$inst findITerm QN] getNet]
  } else {
    set out_net [[$inst findITerm Q] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus PLACED
  }
  [$scan_inst findITerm CLK] connect $clock_net
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "${name}_qn"]
  }
  [$scan_inst findITerm QN] connect $out_net

  if {$has_qn eq "N"} {
    [$scan_inst findITerm D] connect $data_net
  } else {
    set driver [$data_net getFirstOutput]
    set absorbed 0
    if {$driver ne "NULL" && [$data_net getITermCount] == 1 && [$data_net getBTermCount] == 0} {
      set driver_inst [$driver getInst]
      if {[regexp {^INVx} [[$driver_inst getMaster] getName]]} {
        [$scan_inst findITerm D] connect [[$driver_inst findITerm A] getNet]
        odb::dbInst_destroy $driver_inst
        odb::dbNet_destroy $data_net
        set absorbed 1
        incr inverters_absorbed
      }
    }
    if {!$absorbed} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] "${name}_d_inv"]
      set inverted_net [odb::dbNet_create $block "${name}_d_n"]
      [$inverter findITerm A] connect $data_net
      [$inverter findITerm Y] connect $inverted_net
      [$scan_inst findITerm D] connect $inverted_net
      if {$status ne "NONE" && $status ne "UNPLACED"} {
        $inverter setLocation {*}$location
        $inverter setPlacementStatus PLACED
      }
      incr inverters_added
    }
  }
  lappend scan_flops $scan_inst
}
puts "scan_replace: swapped [llength $plain_flops] flops, $inverters_added inverters added,\
  $inverters_absorbed absorbed"

# Tie SE and SI until the chains are stitched
# SI takes the flop's own QN, which keeps the pin driven and loads QN as the
# chain will. The stitch replaces it.
set se_tied 0
set si_tied 0
foreach inst $scan_flops {
  set se [$inst findITerm SE]
  if {[$se getNet] ne $scan_en_net} {
    if {[$se getNet] ne "NULL"} {
      $se disconnect
    }
    $se connect $scan_en_net
    incr se_tied
  }
  set si [$inst findITerm SI]
  if {[$si getNet] eq "NULL"} {
    set qn_net [[$inst findITerm QN] getNet]
    if {$qn_net eq "NULL"} {
      set qn_net [odb::dbNet_create $block "[$inst getName]_qn"]
      [$inst findITerm QN] connect $qn_net
    }
    $si connect $qn_net
    incr si_tied
  }
}
puts "scan_replace: SE tied to scan_en on $se_tied flops, SI tied on $si_tied flops"

# Count again
set flops_after 0
set scan_after 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x[1-4]_} $master]} {
    incr scan_after
    incr flops_after
  } elseif {[regexp {^DFF} $master]} {
    incr flops_after
  }
}
puts "scan_replace: $design now has $flops_after flops, $scan_after of them scan flops"
foreach inst $async_flops {
  puts "scan_replace: not scannable (asynchronous set or reset): [$inst getName]"
}
if {$flops_after != $flops_before} {
  error "scan_replace: flop count changed from $flops_before to $flops_after"
}
if {$flops_after - $scan_after != [llength $async_flops] + [llength $kept_flops]} {
  error "scan_replace: [expr {$flops_after - $scan_after}] flops are not scan flops"
}
