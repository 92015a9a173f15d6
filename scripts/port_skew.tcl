# Port register skew across partition boundaries

proc say {message} {
  puts "port_skew: $message"
}

proc stop {message} {
  say $message
  puts "PORT SKEW FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set level [setting PORT_SKEW_LEVEL sbr_router]
set corner [setting PORT_SKEW_CORNER slow]
set mode [setting PORT_SKEW_MODE func]
set budget [setting PORT_SKEW_BUDGET_PS 30.0]
set out_dir [file normalize [setting PORT_SKEW_DIR [file join $root build port_skew]]]
set results [file join $root build flow $level results asap7 $level base]
set odb [file normalize [setting PORT_SKEW_ODB [file join $results 6_final.odb]]]
set partitions {sbr_bank sbr_header}
array set instance_level {
  u_bank0 sbr_bank u_bank1 sbr_bank u_bank2 sbr_bank u_bank3 sbr_bank u_header sbr_header
}
array set kit_corner {slow SS fast FF}
if {![info exists kit_corner($corner)]} {
  stop "unknown corner $corner (slow or fast)"
}
if {$level ni [concat $partitions sbr_router]} {
  stop "unknown level $level"
}
set tag $kit_corner($corner)
say "$level, $mode mode, $corner corner ($tag), database $odb"

# Collect the libraries
set kit_lib [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
# The release dates are the platform's, because SIMPLE_RVT_FF also ships a
# later copy of the same cells.
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libs [file join $kit_lib asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release]
  }
}
set macros(sbr_bank) {fakeram7_128x64 fakeregfile_128x64 fakeram7_64x256}
set macros(sbr_header) {fakeram7_64x256 fakeram_256x128}
if {$level eq "sbr_router"} {
  foreach part $partitions {
    set view_dir [setting PORT_SKEW_VIEWS_$part [file join $root build flow $part views]]
    lappend libs [file join $view_dir ${part}_[string tolower $corner].lib]
  }
} else {
  foreach macro $macros($level) {
    lappend libs [file join $kit_lib $macro.lib]
  }
}
foreach file [concat $libs [list $odb]] {
  if {![file exists $file]} {
    stop "missing $file"
  }
}

# Read the design
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]

# Read the constraints with the tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source [file join $root flow sdc $level.sdc]
set_propagated_clock [all_clocks]

# Annotate parasitics
# A routed database is extracted with the kit's rules. Before routing the
# placement estimate serves, and the figures are then only a preview.
set clock_net [[$block findBTerm clk] getNet]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source [file join $root flow scripts via_resistance.tcl]
  if {[catch {sbr_set_via_resistance [file join $::env(FLOW_HOME) platforms asap7]} cuts]} {
    stop $cuts
  }
  say "via resistance set on $cuts cut layers"
  say "extracting parasitics with rcx_patterns.rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]

  # Annotate the timer from the written SPEF
  # The timer does not see the extraction until it is read back, and until
  # then it timed every wire as a bare pin load.
  file mkdir $out_dir
  set spef [file join $out_dir ${level}_${corner}.spef]
  write_spef $spef
  read_spef $spef
  say "parasitics read from $spef"
} else {
  say "database is not routed, parasitics estimated from placement"
  set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
  source [file join $root flow scripts set_rc.tcl]
  estimate_parasitics -placement
}

# Check for a clock tree
# Before the tree is built the clock port drives every register directly.
set clock_sinks [llength [$clock_net getITerms]]
if {$clock_sinks > 16} {
  stop "no clock tree in $odb: the net of clk drives $clock_sinks pins"
}

proc clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

# Find registers on port paths
# Each endpoint of a path from an input port, and each startpoint of a path
# to an output port, is a port register, and its late arrival is taken.
# Clock gates enabled from a port have no register clock pin. They are timed
# by the gating check and left out here.
proc port_registers {paths role} {
  set registers [dict create]
  foreach path $paths {
    set pin [get_property $path $role]
    set instance [get_cells -quiet -of_objects $pin]
    if {$instance eq ""} {
      continue
    }
    if {[clock_pin $instance] eq ""} {
      incr ::unclocked
      continue
    }
    dict set registers [get_full_name $instance] $instance
  }
  return $registers
}
set unclocked 0

# Take the clock at the first pins behind the clk port
# OpenSTA gives a port no arrival property, so the latencies count from the
# pins that the port's net drives.
set clock_arrival ""
foreach iterm [$clock_net getITerms] {
  set value [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  if {$value ne "" && ($clock_arrival eq "" || $value < $clock_arrival)} {
    set clock_arrival $value
  }
}
if {$clock_arrival eq ""} {
  stop "no arrival on the net of clk"
}
file mkdir $out_dir
set path_limit 200000

if {$level ne "sbr_router"} {
  # Write the port registers of a partition
  # Latencies count from the clk port, so that the top adds the arrival at
  # its partition pin. A partition's own port skew is judged by sign-off.
  # Path ends live only until the next search, so each set is read at once.
  set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
  set input_count [llength $paths]
  set registers [port_registers $paths endpoint]
  set paths [find_timing_paths -to [all_outputs] -path_delay max \
    -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
  set output_count [llength $paths]
  set registers [dict merge $registers [port_registers $paths startpoint]]
  say "$input_count paths from inputs, $output_count to outputs, [dict size $registers] registers, $unclocked path ends without a register clock left out"
  if {[dict size $registers] == 0} {
    stop "no register on a port path"
  }
  set table [file join $out_dir ${level}_${corner}.tsv]
  set channel [open $table w]
  puts $channel "# register\tclock pin\tlatency from clk (ps)"
  set latencies {}
  dict for {name instance} $registers {
    set pin [clock_pin $instance]
    set value [expr {$pin eq "" ? "" : [arrival $pin]}]
    if {$value eq ""} {
      close $channel
      stop "no clock arrival at port register $name"
    }
    set latency [expr {$value - $clock_arrival}]
    lappend latencies $latency
    puts $channel [format "%s\t%s\t%.2f" $name [get_full_name $pin] $latency]
  }
  close $channel
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  say [format "port register latency %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean]
  say "wrote $table"
  puts "PORT SKEW TABLE $level $corner"
  exit 0
}

# Read the partitions' tables
foreach part $partitions {
  set table [file join $out_dir ${part}_${corner}.tsv]
  if {![file exists $table]} {
    stop "missing $table; run the $part session at the $corner corner first"
  }
  set latency($part) {}
  set channel [open $table]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    lassign [split $line "\t"] name pin value
    lappend latency($part) $name $value
  }
  close $channel
  if {[llength $latency($part)] == 0} {
    stop "no registers in $table"
  }
}

# Measure each boundary
set failed 0
foreach instance {u_bank0 u_bank1 u_bank2 u_bank3 u_header} {
  set part $instance_level($instance)
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    stop "no partition instance $instance"
  }
  set pin_arrival [arrival [get_pins $instance/clk]]
  if {$pin_arrival eq ""} {
    stop "no clock arrival at $instance/clk"
  }

  # Find the top registers on the boundary
  set boundary {}
  foreach pin [get_pins $instance/*] {
    if {![get_property $pin is_clock]} {
      lappend boundary $pin
    }
  }
  set paths [find_timing_paths -through $boundary -path_delay max \
    -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
  # Path ends at ports and at pins without a register clock, such as a
  # constrained buffer, are counted and left out.
  set top_registers [dict create]
  set unclocked 0
  foreach path $paths {
    foreach role {startpoint endpoint} {
      set far [get_cells -quiet -of_objects [get_property $path $role]]
      if {$far eq "" || [get_full_name $far] eq $instance} {
        continue
      }
      if {[clock_pin $far] eq ""} {
        incr unclocked
        continue
      }
      dict set top_registers [get_full_name $far] $far
    }
  }
  if {$unclocked} {
    say "$instance: $unclocked path ends at ports or without a register clock left out"
  }
  if {[dict size $top_registers] == 0} {
    stop "no top register on a path through $instance"
  }

  # Gather both sides
  set rows {}
  dict for {name register} $top_registers {
    set pin [clock_pin $register]
    set value [expr {$pin eq "" ? "" : [arrival $pin]}]
    if {$value eq ""} {
      stop "no clock arrival at top register $name"
    }
    lappend rows [list top $name $value]
  }
  foreach {name value} $latency($part) {
    lappend rows [list $instance $instance/$name [expr {$pin_arrival + $value}]]
  }
  set values [lmap row $rows {lindex $row 2}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set worst [expr {max($high - $mean, $mean - $low)}]

  # Write every register of the boundary
  set table [file join $out_dir sbr_router_${instance}_${corner}.tsv]
  set channel [open $table w]
  puts $channel "# side\tregister\tarrival (ps)\tfrom mean (ps)"
  foreach row [lsort -real -index 2 $rows] {
    lassign $row side name value
    puts $channel [format "%s\t%s\t%.2f\t%+.2f" $side $name $value [expr {$value - $mean}]]
  }
  close $channel

  set top_values [lmap row $rows {if {[lindex $row 0] ne "top"} continue; lindex $row 2}]
  set verdict pass
  if {$worst > $budget} {
    set verdict FAIL
    incr failed
  }
  say [format "%-8s %4d top and %4d partition registers, clk pin %.1f ps, top mean %.1f ps, arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps, worst %.1f ps from the mean (budget %.1f): %s" \
    $instance [llength $top_values] [expr {[llength $rows] - [llength $top_values]}] $pin_arrival \
    [expr {[tcl::mathop::+ {*}$top_values] / [llength $top_values]}] \
    $low $high $mean [expr {$high - $low}] $worst $budget $verdict]
}

if {$failed} {
  say "$failed of 5 boundaries over the budget at the $corner corner, registers in $out_dir"
  puts "PORT SKEW FAIL"
  exit 1
}
say "every boundary within $budget ps of its mean at the $corner corner"
puts "PORT SKEW PASS"
exit 0
