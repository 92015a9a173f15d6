# The partitions' port budgets on the top's side
#
# The top's flow and its route ECO time every partition pin against the
# block's budget table (flow/sdc/port_budgets.tsv) besides the partition's
# timing view, so that repair keeps the top's part of each boundary path
# within the time that the partition leaves outside. Needs the procedures of
# flow/sdc/port_budgets.tcl.
#
# A budget counts from the partition's mean clk arrival at its registers.
# The top's clock feeds are trimmed so that each partition's port registers
# meet the top's registers on one edge (the port register skew check), so
# the top's own mean register, the reference of its port delays, stands for
# the partition's mean here. What that leaves out is read exactly by the
# budget check of make signoff, on flat timing.
#
# For a partition input (driven by the top) the top's data must arrive by
# the budget: an output delay of period - setup uncertainty - maximum, and a
# minimum output delay of hold uncertainty - minimum. For a partition output
# the partition may launch as late as the budget leaves it: an input delay of
# period - setup uncertainty - maximum, and as early as hold uncertainty -
# minimum. Each pin keeps its view's own arc as well, and the worse of the
# two is timed.
#
# Pins that carry data only in shift are timed at the shift period of 5,000
# ps by multicycle paths of the top's flow constraints: the test controls
# from the top's ports and the scan inputs. They take the table's shift
# columns; the test controls' budget counts from the top's port input delay
# in shift, so shift_offset (the shift input delay less the flow's) is taken
# off it.

proc sbr_top_partition_budgets {table reference period setup_uncertainty hold_uncertainty shift_period shift_offset} {
  set groups [dict create]
  set pins 0
  foreach partition {sbr_bank sbr_header} {
    set rows [sbr_budget_rows $table $partition]
    foreach inst [get_cells -quiet -filter "ref_name == $partition" *] {
      set inst_name [get_full_name $inst]
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_hierarchical]} {
          continue
        }
        set port [string range [get_full_name $pin] [string length $inst_name/] end]
        if {$port eq "clk"} {
          continue
        }
        set direction [get_property $pin direction]
        set found ""
        foreach row $rows {
          if {[dict get $row direction] ne $direction} {
            continue
          }
          foreach pattern [dict get $row ports] {
            if {[string match $pattern $port]} {
              set found $row
              break
            }
          }
        }
        if {$found eq ""} {
          error "top_budgets: no budget row covers $direction $inst_name/$port"
        }
        set shift_rate [expr {$direction eq "input" && ([dict get $found group] eq "test_controls"
                                                        || [string match scan_in* $port])}]
        if {$shift_rate} {
          set max [dict get $found shift_max]
          set min [dict get $found shift_min]
          if {[dict get $found group] eq "test_controls"} {
            set max [expr {$max - $shift_offset}]
          }
          set late [expr {$shift_period - $setup_uncertainty - $max}]
        } else {
          set max [dict get $found func_max]
          set min [dict get $found func_min]
          set late [expr {$period - $setup_uncertainty - $max}]
        }
        set early [expr {$hold_uncertainty - $min}]
        dict lappend groups [list $direction $late $early] $pin
        incr pins
      }
    }
  }
  dict for {key members} $groups {
    lassign $key direction late early
    if {$direction eq "input"} {
      set_output_delay {*}$reference -max $late $members
      set_output_delay {*}$reference -min $early $members
    } else {
      set_input_delay {*}$reference -max $late $members
      set_input_delay {*}$reference -min $early $members
    }
  }
  return $pins
}
