# Clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cts_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the flops on the ungated part of a clock root
# The walk follows buffers only and stops at clock gates and inverters, so
# a macro is never hung behind an enable or on the falling edge.
proc cts_ungated_flops {root} {
  set flops {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF[H]x} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $flops
}

# Group the macro clock pins taken off before the tree
if {![info exists ::sbr_macro_clocks]} {
  error "cts_repair: no macro clock pins were saved, PRE_CTS_TCL must be cts_macro_clocks.tcl"
}
set macros [dict create]
foreach entry $::sbr_macro_clocks {
  lassign $entry inst_name pin root_name
  dict lappend macros $inst_name [list $pin $root_name]
}

# Hang each macro on a buffer beside its nearest flop's tree
# The buffer takes its input two levels above the flop, from the net that
# feeds the flop's leaf buffer's driver, so the macro is clocked a little
# ahead of the flops around it. A buffer on the leaf's own input was measured
# 15 to 25 ps behind the flops, because the 25 fF clock pin makes its stage
# slower than the leaf's, and an early macro clock helps both the hold checks
# on its inputs and the read paths from its outputs. BUFx12f gave the
# shortest stage of the buffers tried.
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set flop_cache [dict create]
set added 0
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  set root_name [lindex $pins 0 1]
  if {![dict exists $flop_cache $root_name]} {
    dict set flop_cache $root_name [cts_ungated_flops [$block findNet $root_name]]
  }
  set flops [dict get $flop_cache $root_name]
  if {[llength $flops] == 0} {
    error "cts_repair: no ungated flop on $root_name for $inst_name"
  }

  set pin_x 0
  set pin_y 0
  foreach pin_entry $pins {
    lassign [cts_center [[$inst findITerm [lindex $pin_entry 0]] getBBox]] x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $pins]}]
  set pin_y [expr {$pin_y / [llength $pins]}]

  set nearest ""
  set nearest_distance Inf
  foreach flop $flops {
    lassign [cts_center [$flop getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm CLK] getNet]
  foreach level {1 2} {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
  }

  # Place the buffer just outside the halo, in front of the pins
  set macro_box [$inst getBBox]
  set step [expr {round(3.0 * $dbu)}]
  if {abs($pin_x - [$macro_box xMax]) < abs($pin_x - [$macro_box xMin])} {
    set buffer_x [expr {[$macro_box xMax] + $step}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - $step - [$master getWidth]}]
  }
  set name [string map {. _} $inst_name]_clkbuf
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin_entry $pins {
    [$inst findITerm [lindex $pin_entry 0]] connect $net
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  incr added
  puts [format "cts_repair: %-20s on %s (%s) beside %s, %.1f um away" $inst_name \
    [$parent getName] [$master getName] [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
}
puts "cts_repair: $added macro clock buffers added"

# Buffer the ports that meet logic directly
# The scan stitch joins each scan_in and scan_out to the first or last flop
# of its chain, whose net often carries logic too, which leaves the port
# without a buffer of its own. An input is buffered when any of its loads is
# not a buffer, an output when its driver is not one.
proc cts_is_buffer {iterm} {
  return [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
}
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set direction [$bterm getIoType]
  if {$direction eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [cts_is_buffer $driver]} {
      continue
    }
  } elseif {$direction eq "INPUT"} {
    set logic 0
    foreach iterm [$net getITerms] {
      if {![cts_is_buffer $iterm]} {
        incr logic
      }
    }
    if {$logic == 0} {
      continue
    }
  } else {
    continue
  }

  set name port_buffer_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {$direction eq "OUTPUT"} {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  lassign [cts_center [$bterm getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
puts "cts_repair: $buffered ports buffered"

# Read the constraints again with the tree built
# The port delays then count from the mean clock arrival at the flops.
set ::clock_tree_built 1
source $::env(SBR_SDC)
estimate_parasitics -placement

# Report insertion delay at each corner
proc cts_report_arrivals {} {
  foreach corner [sta::scenes] {
    puts [format "cts_repair: corner %-5s mean flop clock arrival %6.1f ps" $corner [mean_clock_arrival clk $corner]]
  }
  foreach entry $::sbr_macro_clocks {
    lassign $entry inst_name pin
    set vertex [lindex [[get_pins $inst_name/$pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    set line [format "cts_repair: %-20s %-4s" $inst_name $pin]
    if {[dict exists $times clk]} {
      dict for {corner seconds} [dict get $times clk] {
        append line [format "  %s %6.1f ps" $corner [sta::time_sta_ui $seconds]]
      }
    }
    puts $line
  }
}
cts_report_arrivals
report_worst_slack -max
report_worst_slack -min

# Repair setup
repair_timing_helper -setup

# Delay the clock of gates whose enable arrives late
# The tree builder clocks each gate ahead of the flops by its own branch's
# delay, about 130 ps at the slow corner, so an enable from a port gets that
# much less time and repair cannot win it back. Each BUFx2 ahead of the
# gate's clock pin moves the gate and its flops about 20 ps later, which
# their output ports can afford. Buffers are added only until the enable
# meets setup, not the flow's setup margin: sign-off holds port registers to
# 50 ps of the mean of all registers, and the bank's response registers,
# behind such a gate, were 59 ps after it with a third buffer that the
# margin had asked for (enable slack +4.2 ps after two).
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set clock [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set gate_name [get_full_name $gate]
  set odb_gate [sta::sta_to_db_inst $gate]
  set location [cts_center [$odb_gate getBBox]]
  set location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
  for {set count 0} {$count < 3} {incr count} {
    set slack [get_property $enable slack_max]
    if {$slack >= 0} {
      break
    }
    set name [string map {. _ [ _ ] _} $gate_name]_delay$count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock -location $location \
      -buffer_name $name -net_name ${name}_clk
    estimate_parasitics -placement
    puts [format "cts_repair: %s enable slack %.1f ps, clock delayed by %s" $gate_name $slack $name]
  }
}
global_connect
estimate_parasitics -placement

# Repair hold
# Hold repair may add buffers up to 60% of the instances, against the
# stock 20%, because every macro input needs several of its own and the
# header's scan chains cross gated domains whose clocks spread 100 ps.
# The platform bars the HB delay cells with every other xp cell. They are
# freed here, since with BUFx2 alone the header took 17,890 hold buffers and
# still missed hold by 13 ps, and with HB4xp67 it took 9,165 and met it.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper -hold -max_buffer_percent 60
set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
cts_report_arrivals
report_worst_slack -max
report_worst_slack -min
report_tns
