# Partition port timing from the flat design

set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {BUDGET_MODE BUDGET_CORNER BUDGET_TABLE} {
  if {![info exists ::env($name)]} {
    puts "port_budgets: $name is not set"
    exit 2
  }
}
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set table $::env(BUDGET_TABLE)
set signoff_dir [file join $root build signoff]
if {[info exists ::env(BUDGET_SIGNOFF_DIR)]} {
  set signoff_dir [file normalize $::env(BUDGET_SIGNOFF_DIR)]
}
array set kit_corner {slow SS fast FF}
if {![info exists kit_corner($corner)]} {
  puts "port_budgets: unknown corner $corner (slow or fast)"
  exit 2
}
set tag $kit_corner($corner)
set kit_lib [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set macros {fakeram7_128x64 fakeregfile_128x64 fakeram7_64x256 fakeram_256x128}
array set module_of {u_bank0 sbr_bank u_bank1 sbr_bank u_bank2 sbr_bank u_bank3 sbr_bank u_header sbr_header}
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_header}
puts "port_budgets: mode $mode, $corner corner ($tag), layouts from $signoff_dir"

# Collect the inputs
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[glob -nocomplain [file join $kit_lib asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
  }
}
foreach macro $macros {
  lappend libs [file join $kit_lib $macro.lib]
}
set levels {sbr_bank sbr_header sbr_router}
set sdc [file join $root flow sdc sbr_router.sdc]
set inputs [concat $libs [list $sdc]]
foreach level $levels {
  set netlist($level) [file join $signoff_dir $level layout final.v]
  set spef($level) [file join $signoff_dir $level parasitics $tag.spef]
  lappend inputs $netlist($level) $spef($level)
}
set missing 0
foreach file $inputs {
  if {![file exists $file]} {
    puts "port_budgets: missing $file"
    incr missing
  }
}
if {[llength $libs] < 16} {
  puts "port_budgets: only [llength $libs] Liberty files for $tag in $kit_lib"
  incr missing
}
if {$missing} {
  puts "port_budgets: FAIL, $missing inputs missing; every level must be routed and signed off first"
  exit 2
}

# Read the design flat, as flat timing does
foreach lib $libs {
  read_liberty $lib
}
foreach level $levels {
  read_verilog $netlist($level)
}
link_design sbr_router
read_spef $spef(sbr_router)
foreach instance $partitions {
  read_spef -path $instance $spef($module_of($instance))
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $sdc

# Derate the memories
# They have only a typical view, so their own delays take 10% either way, as
# in the partitions' constraints.
foreach macro $macros {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Find each partition's mean register clock arrival
# A partition's own constraints count each port delay from the clock of the
# register nearest its mean, early or late as each check takes it, so both
# means are taken here. The memories are left out, as they are there.
foreach instance [concat $partitions top] {
  foreach side {min max} {
    set sum($instance,$side) 0.0
  }
  set count($instance) 0
}
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macros} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  set times {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      if {[lindex $key 0] eq "clk"} {
        dict lappend times $side $time
      }
    }
  }
  if {![dict exists $times min] || ![dict exists $times max]} {
    continue
  }
  set owner top
  regexp {^(u_bank[0-3]|u_header)/} [get_full_name $pin] -> owner
  set sum($owner,min) [expr {$sum($owner,min) + [tcl::mathfunc::min {*}[dict get $times min]]}]
  set sum($owner,max) [expr {$sum($owner,max) + [tcl::mathfunc::max {*}[dict get $times max]]}]
  incr count($owner)
}
foreach instance [concat $partitions top] {
  if {$count($instance) == 0} {
    puts "port_budgets: FAIL, no clk register found in $instance"
    exit 2
  }
  foreach side {min max} {
    set mean($instance,$side) [sta::time_sta_ui [expr {$sum($instance,$side) / $count($instance)}]]
  }
  puts [format "port_budgets: %-8s mean clk arrival %.1f ps early, %.1f ps late, over %d registers" \
    $instance $mean($instance,min) $mean($instance,max) $count($instance)]
}
set period [get_property [get_clocks clk] period]
puts "port_budgets: clk period $period ps"

# Report a path time in ps, or - where no path reaches the pin
proc path_time {path what} {
  if {$path eq "NULL" || $path eq ""} {
    return -
  }
  return [format %.1f [sta::time_sta_ui [$path $what]]]
}

# Required time of the worst path through a pin, from its arrival and slack
proc path_required {pin path side} {
  if {$path eq "NULL" || $path eq ""} {
    return -
  }
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return -
  }
  set arrival [sta::time_sta_ui [$path arrival]]
  if {$side eq "max"} {
    return [format %.1f [expr {$arrival + $slack}]]
  }
  return [format %.1f [expr {$arrival - $slack}]]
}

# Report the worst slack through a pin in ps
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return -
  }
  return [format %.1f $slack]
}

# Measure every partition pin
# An input is taken at the partition's first cells on its inner net, and an
# output at the cell that drives its inner net, so the wire between the pin
# and that cell counts as outside.
set out [open $table w]
puts $out [join {instance port direction cell arrival_max arrival_min required_max required_min slack_max slack_min
  mean_early mean_late period} "\t"]
set rows 0
set untimed 0
foreach instance $partitions {
  set unread($instance) {}
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if {$port eq "clk"} {
      continue
    }
    set direction [get_property $pin direction]
    set cells {}
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]] {
      if {[get_property $leaf is_hierarchical]} {
        continue
      }
      set leaf_direction [get_property $leaf direction]
      if {($direction eq "input" && $leaf_direction eq "input")
          || ($direction eq "output" && $leaf_direction eq "output")} {
        lappend cells $leaf
      }
    }
    if {[llength $cells] == 0} {
      lappend unread($instance) $port
      continue
    }
    foreach cell $cells {
      set vertex [lindex [$cell vertices] 0]
      set late [sta::vertex_worst_arrival_path $vertex max]
      set early [sta::vertex_worst_arrival_path $vertex min]
      set setup [sta::vertex_worst_slack_path $vertex max]
      set hold [sta::vertex_worst_slack_path $vertex min]
      set row [list $instance $port $direction [get_full_name $cell] \
        [path_time $late arrival] [path_time $early arrival] \
        [path_required $cell $setup max] [path_required $cell $hold min] \
        [pin_slack $cell max] [pin_slack $cell min] \
        [format %.1f $mean($instance,min)] [format %.1f $mean($instance,max)] [format %.1f $period]]
      if {[lindex $row 4] eq "-"} {
        incr untimed
      }
      puts $out [join $row "\t"]
      incr rows
    }
  }
}
puts $out [join [list top - - - - - - - - - [format %.1f $mean(top,min)] [format %.1f $mean(top,max)] \
  [format %.1f $period]] "\t"]
foreach instance $partitions {
  if {[llength $unread($instance)]} {
    puts "port_budgets: no cell on the inner net of $instance [join $unread($instance) {, }]"
  }
}
close $out
puts "port_budgets: $rows partition pin cells in $table, $untimed without a timed path"

# Report the paths through chosen pins
# BUDGET_PATH_PINS names partition pins as INSTANCE/PORT:max or :min, for
# reading the cause of a group's time; the paths go to the log.
if {[info exists ::env(BUDGET_PATH_PINS)]} {
  foreach entry $::env(BUDGET_PATH_PINS) {
    if {![regexp {^(.+):(max|min)$} $entry -> name side]} {
      puts "port_budgets: FAIL, unparsed path pin $entry (INSTANCE/PORT:max or :min)"
      exit 2
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "port_budgets: FAIL, no pin $name"
      exit 2
    }
    puts "port_budgets: path through $name, $side"
    report_checks -through $pin -path_delay $side -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1
  }
}
