# Register tree balance by delaying early branches
#
# The port register check holds every register that launches or captures a
# path through a partition's pins, on both sides of the boundary, to 30 ps
# of the boundary's mean clock arrival. On the closure 2 layouts (extracted,
# slow corner) it missed on every boundary for two reasons:
#
# * The top's register tree spread about 100 ps. Its sixteen fourth-level
#   branches drive from 6 to 28 leaf buffers each, and their leaf means lay
#   from 529 to 613 ps, while each leaf's own registers lay within 3 ps.
# * Each partition's port registers spread 54 to 58 ps: a clock gate's
#   registers are clocked later on purpose (cts_repair.tcl delays a gate
#   whose enable comes late from a port), and the bank's response registers
#   behind such a gate lay 35 ps after its other port registers.
#
# Neither can be fixed by the partitions' clock feeds, which can only move a
# whole partition. So the early branches are delayed to the late ones:
# leaf_balance puts one BUFx2 ahead of the clock input of each of the
# highest tree nodes whose balanced registers, one buffer later, still end
# no later than the target, and repeats until no node qualifies. The target
# is a high percentile of the balanced registers' arrivals at the slow
# corner, where the spread is widest, so that the few latest registers set
# no target for the rest. The buffers scale with the tree's own buffers to
# the fast corner.
#
# The top (top_cts.tcl) balances every register of clk, at any node of the
# tree, for as many rounds as it takes. The partitions used it on their
# port registers, at leaf buffers and in one round, until the bank's
# sign-off from commit 60986ed: the head register of its scan chain 7, whose
# leaf it had delayed, missed hold by 2.6 ps from its scan input, and it
# moves port registers away from the mean of all registers, to which
# sign-off holds them within 50 ps. No level uses leaves_only now.

# Clock input of a tree node or register
proc lb_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc lb_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Rise arrival of clk at a pin, in ps for each corner
proc lb_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  set result [dict create]
  if {[dict exists $times clk]} {
    dict for {corner seconds} [dict get $times clk] {
      dict set result $corner [sta::time_sta_ui $seconds]
    }
  }
  return $result
}

proc lb_update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Register clock pins of clk: every one, or those of the port registers
proc lb_register_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [lb_clock_input $inst]
    if {$iterm eq ""} {
      continue
    }
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || ![get_property $pin is_register_clock]} {
      continue
    }
    if {[dict size [lb_arrival $pin_name]] == 0} {
      continue
    }
    lappend pins $pin_name
  }
  return $pins
}

# Each pin's chain of tree nodes, from the root side down to its leaf
proc lb_chains {pin_names leaves_only} {
  set block [ord::get_db_block]
  set chains [dict create]
  foreach pin_name $pin_names {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set chain {}
    set node [lb_driver [$iterm getNet]]
    while {$node ne "" && [llength $chain] < 64} {
      set chain [linsert $chain 0 [$node getName]]
      if {$leaves_only} {
        break
      }
      set input [lb_clock_input $node]
      if {$input eq ""} {
        break
      }
      set node [lb_driver [$input getNet]]
    }
    dict set chains $pin_name $chain
  }
  return $chains
}

proc lb_arrivals {pin_names corner} {
  set arrivals [dict create]
  foreach pin_name $pin_names {
    set arrival [lb_arrival $pin_name]
    if {![dict exists $arrival $corner]} {
      error "leaf_balance: no $corner arrival at $pin_name"
    }
    dict set arrivals $pin_name [dict get $arrival $corner]
  }
  return $arrivals
}

proc lb_summary {label arrivals} {
  set values [lsort -real [dict values $arrivals]]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [format "leaf_balance: %-9s %d registers, %.1f to %.1f ps, 3rd to 97th percentile %.1f to %.1f ps, mean %.1f ps" \
    $label $count [lindex $values 0] [lindex $values end] \
    [lindex $values [expr {int(0.03 * ($count - 1))}]] [lindex $values [expr {int(0.97 * ($count - 1))}]] $mean]
}

proc lb_report {label pin_names corner} {
  puts "[lb_summary $label [lb_arrivals $pin_names $corner]] at the $corner corner"
}

# Delay early branches of the given register clock pins
proc leaf_balance {pin_names leaves_only percentile {max_rounds 12}} {
  set master BUFx2_ASAP7_75t_L
  if {[llength $pin_names] == 0} {
    error "leaf_balance: no register clock pins to balance"
  }
  set corners [sta::scenes]
  set corner [lindex $corners 0]
  foreach scene $corners {
    if {[string match -nocase *slow* $scene]} {
      set corner $scene
    }
  }
  set chains [lb_chains $pin_names $leaves_only]
  set arrival [lb_arrivals $pin_names $corner]
  foreach scene $corners {
    lb_report before $pin_names $scene
  }
  set sorted [lsort -real [dict values $arrival]]
  set target [lindex $sorted [expr {int($percentile * ([llength $sorted] - 1))}]]
  puts [format "leaf_balance: target %.1f ps at the %s corner (percentile %.2f), %s" \
    $target $corner $percentile [expr {$leaves_only ? "leaf buffers only" : "any tree node"}]]

  # One buffer at the slow corner, refined from each round's effect
  set step 15.0
  set inserted 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    # Latest balanced arrival under each node
    set latest [dict create]
    dict for {pin_name chain} $chains {
      set value [dict get $arrival $pin_name]
      foreach node $chain {
        if {![dict exists $latest $node] || $value > [dict get $latest $node]} {
          dict set latest $node $value
        }
      }
    }
    # The highest qualifying node on each pin's chain
    set chosen [dict create]
    dict for {pin_name chain} $chains {
      foreach node $chain {
        if {[dict get $latest $node] + $step <= $target} {
          dict lappend chosen $node $pin_name
          break
        }
      }
    }
    if {[dict size $chosen] == 0} {
      break
    }
    set block [ord::get_db_block]
    set index 0
    dict for {node pins} $chosen {
      set inst [$block findInst $node]
      set input [lb_clock_input $inst]
      set location [$inst getLocation]
      set dbu [$block getDbUnitsPerMicron]
      set name clk_balance_${round}_$index
      insert_buffer -buffer_cell $master -load_pins [get_pins $node/[[$input getMTerm] getName]] \
        -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
        -buffer_name $name -net_name ${name}_clk
      incr index
    }
    incr inserted $index
    lb_update

    # New chains and arrivals, and the effect of one buffer
    set chains [lb_chains $pin_names $leaves_only]
    set before $arrival
    set arrival [lb_arrivals $pin_names $corner]
    set deltas {}
    dict for {node pins} $chosen {
      foreach pin_name $pins {
        lappend deltas [expr {[dict get $arrival $pin_name] - [dict get $before $pin_name]}]
      }
    }
    set moved [expr {[tcl::mathop::+ {*}$deltas] / [llength $deltas]}]
    puts [format "leaf_balance: round %d, %d buffers ahead of %d registers, each moved %.1f ps on average" \
      $round $index [llength $deltas] $moved]
    puts "[lb_summary "round $round" $arrival] at the $corner corner"
    set step [expr {max(8.0, $moved)}]
  }
  global_connect
  lb_update
  puts "leaf_balance: $inserted buffers in the register tree"
  foreach scene $corners {
    lb_report after $pin_names $scene
  }
  return $inserted
}
