# Partition budgets at the top

# Time every partition pin against the budget table
# The reference is the top's own mean register, which the clock feeds align
# with each partition's port registers, so it stands for the partition's
# mean here; the budget step of make signoff reads each partition's own
# mean on flat timing. A partition input gets an output delay of period -
# setup uncertainty - maximum (hold: hold uncertainty - minimum), and a
# partition output an input delay of the same values, so that the top must
# meet the budget as well as the view's own arc. Pins that carry data only
# in shift (the test controls and the scan inputs) are timed at the shift
# period by the flow's multicycle paths and take the shift columns; the test
# controls' budget counts from the top ports' shift input delay, so
# shift_offset (that delay less the flow's) is taken off it.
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
        # A black box (no view read) has pins of unknown direction
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
          continue
        }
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
