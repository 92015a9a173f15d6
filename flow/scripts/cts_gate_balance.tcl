# Clock gate subtree balance

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance $::env(SBR_GATE_BALANCE_PS)

# Put each chain run in leaf order before the tree is timed
source [file join [file dirname [info script]] cts_scan_leaves.tcl]

# Time the built tree
set ::clock_tree_built 1
source $::env(SBR_SDC)
estimate_parasitics -placement

# Collect the flops below a clock gate, through the tree's buffers
proc balance_flops {gate} {
  set flops {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master]} {
        lappend flops [string map {\\ {}} [$inst getName]]
      } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

set gates {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  lappend gates [list $gate [balance_flops [sta::sta_to_db_inst $gate]]]
}

# Mean clock arrival of each gate's flops less that of the ungated flops
proc balance_offsets {gates corner} {
  set arrival [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {[dict exists $corners $corner]} {
      dict set arrival [string map {\\ {}} [get_full_name [$pin instance]]] \
        [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  set gated [dict create]
  set offsets {}
  foreach entry $gates {
    lassign $entry gate flops
    set sum 0.0
    foreach flop $flops {
      set sum [expr {$sum + [dict get $arrival $flop]}]
      dict set gated $flop 1
    }
    lappend offsets [expr {[llength $flops] > 0 ? $sum / [llength $flops] : 0.0}]
  }
  set sum 0.0
  set count 0
  dict for {flop time} $arrival {
    if {![dict exists $gated $flop]} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  return [lmap offset $offsets {expr {$offset - $mean}}]
}

proc balance_report {gates tolerance label} {
  foreach corner {slow fast} {
    set offsets [balance_offsets $gates $corner]
    set outside [llength [lsearch -all -inline -not [lmap offset $offsets \
      {expr {abs($offset) > $tolerance}}] 0]]
    puts [format "cts_gate_balance: %s, %s corner, gated subtrees %.1f to %.1f ps from the ungated flops, %d of %d outside %s ps" \
      $label $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $outside [llength $offsets] $tolerance]
  }
}
balance_report $gates $tolerance "tree as built"

# Delay the clock of gates that run early
# The tree builder balances each copy's insertion delay on its own
# estimate, and gates with short local trees still reach their flops up to
# 40 ps ahead of the ungated flops at the fast corner. Each pass puts one
# more BUFx2 ahead of the clock pin of every gate still early by more than
# the tolerance, judged at the fast corner where hold is checked.
set added 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set offsets [balance_offsets $gates fast]
  set delayed 0
  foreach entry $gates offset $offsets {
    if {$offset >= -$tolerance} {
      continue
    }
    set gate [lindex $entry 0]
    set box [[sta::sta_to_db_inst $gate] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set name [string map {. _ [ _ ] _ \\ {}} [get_full_name $gate]]_balance$pass
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
      -location $location -buffer_name $name -net_name ${name}_clk
    incr delayed
  }
  if {$delayed == 0} {
    break
  }
  incr added $delayed
  estimate_parasitics -placement
  puts "cts_gate_balance: pass $pass delayed $delayed gates"
}
global_connect
balance_report $gates $tolerance "after $added delay buffers"

# Complete and repair the tree as every level does
source [file join [file dirname [info script]] cts_repair.tcl]
