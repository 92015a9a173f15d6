# Partition port budgets and the scan select of the functional modes
#
# Procedures that the levels' SDC files call. The budgets themselves are the
# table flow/sdc/port_budgets.tsv, which scripts/port_budgets.py reads too.
# The flow reads the SDC from copies in its results folders, so the SDC
# files find this folder by SBR_SDC_DIR (flow/common.mk) where it is set,
# and beside themselves where it is not (sign-off and the project's own STA
# scripts source the committed files).

# Read the rows of one partition
# Each row is a dict of the table's columns, in the table's order.
proc sbr_budget_rows {table partition} {
  if {![file isfile $table]} {
    error "port_budgets: no budget table $table"
  }
  set columns {partition group direction ports func_max func_min shift_max shift_min}
  set handle [open $table]
  set lines [split [read $handle] "\n"]
  close $handle
  set rows {}
  set header_seen 0
  foreach line $lines {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {!$header_seen} {
      if {$fields ne $columns} {
        error "port_budgets: the header of $table is not [join $columns {, }]"
      }
      set header_seen 1
      continue
    }
    if {[llength $fields] != [llength $columns]} {
      error "port_budgets: unparsed line in $table: $line"
    }
    set row {}
    foreach column $columns value $fields {
      dict set row $column $value
    }
    if {[dict get $row direction] ni {input output}} {
      error "port_budgets: unknown direction in $table: $line"
    }
    foreach column {func_max func_min shift_max shift_min} {
      if {![string is double -strict [dict get $row $column]]} {
        error "port_budgets: $column is not a number in $table: $line"
      }
    }
    if {[dict get $row partition] eq $partition} {
      lappend rows $row
    }
  }
  if {!$header_seen} {
    error "port_budgets: $table has no header line"
  }
  foreach direction {input output} {
    set found 0
    foreach row $rows {
      if {[dict get $row direction] eq $direction && [dict get $row group] eq "default"
          && [dict get $row ports] eq "*"} {
        set found 1
      }
    }
    if {!$found} {
      error "port_budgets: $table has no default $direction row for $partition"
    }
  }
  return $rows
}

# The ports of the current design that a row names
proc sbr_budget_ports {row} {
  if {[dict get $row direction] eq "input"} {
    set candidates [all_inputs -no_clocks]
  } else {
    set candidates [all_outputs]
  }
  set ports {}
  foreach port $candidates {
    foreach pattern [dict get $row ports] {
      if {[string match $pattern [get_name $port]]} {
        lappend ports $port
        break
      }
    }
  }
  return $ports
}

# Set a partition's port delays from the table
# reference is the -clock and -reference_pin list of at_mean_arrival. The
# shift mode takes the shift columns, every other mode the functional ones.
proc sbr_partition_port_delays {table partition mode reference} {
  set rows [sbr_budget_rows $table $partition]
  foreach row $rows {
    set ports [sbr_budget_ports $row]
    if {[llength $ports] == 0} {
      error "port_budgets: no [dict get $row direction] port of $partition matches\
        [dict get $row ports] ([dict get $row group])"
    }
    if {$mode eq "shift"} {
      set max [dict get $row shift_max]
      set min [dict get $row shift_min]
    } else {
      set max [dict get $row func_max]
      set min [dict get $row func_min]
    }
    if {[dict get $row direction] eq "input"} {
      set_input_delay {*}$reference -max $max $ports
      set_input_delay {*}$reference -min $min $ports
    } else {
      set_output_delay {*}$reference -max $max $ports
      set_output_delay {*}$reference -min $min $ports
    }
  }
  return [llength $rows]
}

# The scan flops of the design, at every level of hierarchy
proc sbr_scan_flops {} {
  return [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
}

# Prove that scan_en deselects every SI pin
# The kit's scan flops take SI when SE is high and D when it is low. Their
# Liberty gives SI a setup and a hold check with no condition on SE, besides
# the conditioned ones, so case analysis on scan_en leaves SI timed. The
# caller disables those checks only where this holds: every scan flop's SE
# pin is 0 by the mode's case analysis. It returns the number of flops and
# stops the SDC with an error naming the first flops whose SE is not 0.
proc sbr_prove_scan_deselected {} {
  set flops [sbr_scan_flops]
  if {[llength $flops] == 0} {
    return 0
  }
  set free {}
  foreach flop $flops {
    set pin [get_pins -quiet [get_full_name $flop]/SE]
    if {[llength $pin] != 1} {
      lappend free "[get_full_name $flop] (no SE pin)"
      continue
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$value ne "0"} {
      lappend free "[get_full_name $flop] (SE $value)"
    }
  }
  if {[llength $free] > 0} {
    error "port_budgets: [llength $free] of [llength $flops] scan flops do not hold SE at 0,\
      so their SI checks stay: [join [lrange $free 0 4] {, }]"
  }
  return [llength $flops]
}

# Prove that the scan inputs reach only SI pins
# Each scan_in port is followed forward through buffers and inverters; every
# other pin that it reaches must be the SI pin of a scan flop. With SI
# deselected in the functional modes, the scan inputs then carry no data
# there, which is what lets the top leave them untimed in those modes at
# the partition's pins. Returns the number of SI pins reached, and stops the
# SDC with an error naming the first other pins.
proc sbr_prove_scan_inputs_to_si {} {
  set reached 0
  set other {}
  foreach port [get_ports -quiet scan_in*] {
    # A port's net carries the port's name.
    set nets [get_nets -quiet [get_name $port]]
    if {[llength $nets] != 1} {
      error "port_budgets: no net named as the port [get_name $port]"
    }
    set seen {}
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[get_full_name $net] in $seen} {
        continue
      }
      lappend seen [get_full_name $net]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -quiet -of_objects $cell]
        set name [get_full_name $pin]
        if {[llength $lib_cell] == 1 && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
          foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            lappend nets {*}[get_nets -quiet -of_objects $out]
          }
        } elseif {[string match SDF* [get_property $cell ref_name]] && [string match */SI $name]} {
          incr reached
        } else {
          lappend other "[get_name $port] to $name"
        }
      }
      if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        lappend other "[get_name $port] to an output port"
      }
    }
  }
  if {[llength $other] > 0} {
    error "port_budgets: scan inputs reach pins other than SI: [join [lrange $other 0 4] {, }]"
  }
  return $reached
}
