# Top register lift on extracted parasitics
# Sourced after clock_feeds.tcl by eco_clock_feeds.tcl.

# Lift early top registers by threshold swaps of their own clock buffers
# The feeds move a whole partition, so they cannot mend a boundary whose
# worst register is an early top register. In the build of commit 4b21b3e
# the port skew check read u_bank0's eight chain tail registers
# (scan_tail_q[0..7]) 33 to 35 ps before the boundary's mean at SS, against
# 30 ps allowed: they share one leaf buffer that hangs behind a single SLVT
# wire repeater, not behind the balance buffers of the leaves round them,
# and the tree stage's placement estimate had not put them early enough to
# be lifted there. At u_header the top's u_dispatch.pay_data registers were
# up to 31 ps early. Each top register more than feed_lift_gap before its
# boundary's top mean at either corner is early. A buffer qualifies when
# every load of its clock net is an early register, and so does a buffer
# whose only load is such a buffer. Each is made one flavor slower while
# that lowers the balance cost (feed_cost, which reads every boundary at
# both corners), measured on the extraction, up to two flavors a buffer.
# Threshold swaps need no new wire.
set ::feed_lift_gap 20.0

# A load cell of the tree builder (clkload*) drives nothing
proc feed_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return [expr {![[$inst getMaster] isSequential]}]
}
set ::feed_lift_max 16
proc feed_lift {label} {
  upvar 1 insertion insertion corners corners clock_derate clock_derate boundary_pins boundary_pins
  set block [ord::get_db_block]
  set early [dict create]
  set earliest [dict create]
  dict for {inst_name pins} $boundary_pins {
    set stats [top_boundary_stats $pins]
    foreach pin_name $pins {
      set arrival [top_arrival $pin_name]
      foreach corner $corners {
        set ahead [expr {[dict get $stats $corner mean] - [dict get $arrival $corner]}]
        if {$ahead > $::feed_lift_gap} {
          dict set early $pin_name 1
          if {![dict exists $earliest $pin_name] || $ahead > [dict get $earliest $pin_name]} {
            dict set earliest $pin_name $ahead
          }
        }
      }
    }
  }
  puts [format "top_cts: %s lift: %d top registers more than %.1f ps before their boundary's top mean" \
    $label [dict size $early] $::feed_lift_gap]

  # Buffers whose clock loads are all early registers
  set candidates [dict create]
  dict for {pin_name ahead} $earliest {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "top_cts: no database pin for $pin_name"
    }
    set net [$iterm getNet]
    set chain {}
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {![regexp {^BUFx[0-9a-z]*_ASAP7_75t_(R|L|SL)$} [[$cell getMaster] getName]]} {
        break
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $chain] == 0} {
        set all_early 1
        # The database escapes the brackets that the timer's names show plain.
        foreach iterm $loads {
          if {[feed_dummy_load [$iterm getInst]]} {
            continue
          }
          set load_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
          if {![dict exists $early $load_pin]} {
            set all_early 0
            break
          }
        }
        if {!$all_early} {
          break
        }
      } elseif {[llength $loads] != 1} {
        break
      }
      lappend chain [$cell getName]
      set net [[$cell findITerm A] getNet]
    }
    foreach name $chain {
      if {![dict exists $candidates $name] || $ahead > [dict get $candidates $name]} {
        dict set candidates $name $ahead
      }
    }
  }
  set order [lsort -real -decreasing -stride 2 -index 1 $candidates]
  set names {}
  foreach {name ahead} $order {
    if {[llength $names] < $::feed_lift_max} {
      lappend names $name
    }
  }
  puts "top_cts: $label lift: [llength $names] candidate buffers: [join $names { }]"

  set cost [feed_cost [top_report "$label lift start"]]
  set lifted 0
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach name $names {
      set old [feed_swap $name -1]
      if {$old eq ""} {
        continue
      }
      top_update
      set trial [feed_cost [top_report "$label lift try $name"]]
      if {$trial < $cost - 1.0} {
        puts [format "top_cts: %s lift: %s from %s, balance cost %.0f to %.0f ps2" \
          $label $name $old $cost $trial]
        set cost $trial
        incr lifted
      } else {
        feed_master $name $old
      }
    }
  }
  top_update
  top_report "$label lift end"
  puts "top_cts: $label lift: $lifted swaps"
  return $lifted
}
