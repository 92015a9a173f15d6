# Flat timing across the levels

set root [file normalize [file join [file dirname [info script]] ..]]
set corner slow
if {[info exists ::env(FLAT_CORNER)]} {
  set corner $::env(FLAT_CORNER)
}
set mode func
if {[info exists ::env(FLAT_MODE)]} {
  set mode $::env(FLAT_MODE)
}
set signoff_dir [file join $root build signoff]
if {[info exists ::env(FLAT_SIGNOFF_DIR)]} {
  set signoff_dir [file normalize $::env(FLAT_SIGNOFF_DIR)]
}
array set kit_corner {slow SS fast FF}
if {![info exists kit_corner($corner)]} {
  puts "flat_timing: unknown corner $corner (slow or fast)"
  exit 2
}
set tag $kit_corner($corner)
set kit_lib [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}
set partitions [concat $bank_instances u_header]
puts "flat_timing: mode $mode, $corner corner ($tag), layouts from $signoff_dir"

# Collect the inputs
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[glob -nocomplain [file join $kit_lib asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
  }
}
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeram7_64x256 fakeram_256x128} {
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

# Stop on any missing file
set missing 0
foreach file $inputs {
  if {![file exists $file]} {
    puts "flat_timing: missing $file"
    incr missing
  }
}
if {[llength $libs] < 16} {
  puts "flat_timing: only [llength $libs] Liberty files for $tag in $kit_lib"
  incr missing
}
if {$missing} {
  puts "flat_timing: FAIL, $missing inputs missing; every level must be routed and signed off first"
  exit 1
}

# Read the libraries and the three netlists
foreach lib $libs {
  read_liberty $lib
}
foreach level $levels {
  puts "flat_timing: netlist $netlist($level)"
  read_verilog $netlist($level)
}
link_design sbr_router

# Annotate each level's own parasitics
puts "flat_timing: parasitics $spef(sbr_router)"
read_spef $spef(sbr_router)
foreach instance $partitions {
  set level sbr_bank
  if {$instance eq "u_header"} {
    set level sbr_header
  }
  puts "flat_timing: parasitics $spef($level) under $instance"
  read_spef -path $instance $spef($level)
}

# Read the top constraints with the tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $sdc

# Derate the memories
# They have only a typical view, so their own delays take 10% either way, as
# in the partitions' constraints.
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeram7_64x256 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Report every unannotated net
report_parasitic_annotation

# Report the whole design
puts "flat_timing: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts "flat_timing: worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
report_tns

# Report paths across each boundary
set failed 0
foreach instance $partitions {
  set boundary [get_pins $instance/*]
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "flat_timing: $instance $side no path through its pins"
      incr failed
      continue
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts [format "flat_timing: %-9s %s worst %.1f ps" $instance $side $slack]
    if {$slack < 0} {
      incr failed
    }
  }
}
foreach side {max min} {
  report_checks -path_delay $side -through [get_pins -of_objects [get_cells $partitions]] \
    -group_path_count 10 -format end
  report_checks -path_delay $side -through [get_pins -of_objects [get_cells $partitions]] \
    -fields {slew cap fanout} -digits 1
}

if {$failed} {
  puts "flat_timing: FAIL, $failed boundary checks missed in $mode at $corner"
  exit 1
}
puts "flat_timing: PASS in $mode at $corner"
exit 0
