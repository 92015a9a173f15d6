# Scan select checks test

# Read tests/cases/scan_select.v with scan_en held at 0, as func and mbist
# hold it. Both checks must pass on scan_good, the deselect check must fail
# on scan_free_se, and the scan input check on scan_in_to_d.
set root [file normalize [file join [file dirname [info script]] ..]]
set kit [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libs [concat [glob -nocomplain [file join $kit asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*]] \
  [glob -nocomplain [file join $kit asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]]]
if {[llength $libs] != 2} {
  puts "test_scan_select: expected the SEQ and INVBUF RVT SS views in $kit, found [llength $libs]"
  puts "SCAN SELECT TEST FAIL"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}
source [file join $root flow sdc port_budgets.tcl]

# expected: pass, or the check that must fail
set cases {scan_good pass scan_free_se deselected scan_in_to_d inputs}
set failed 0
foreach {design expected} $cases {
  # Linking drops the Verilog read, so each case reads it again.
  read_verilog [file join $root tests cases scan_select.v]
  link_design $design
  create_clock -name clk -period 1000 [get_ports clk]
  set_case_analysis 0 [get_ports scan_en]
  set results {}
  foreach {check command} {deselected sbr_prove_scan_deselected inputs sbr_prove_scan_inputs_to_si} {
    if {[catch {$command} message]} {
      dict set results $check fail
      puts "test_scan_select: $design: $check check failed: $message"
    } else {
      dict set results $check pass
      puts "test_scan_select: $design: $check check passed ($message)"
    }
  }
  foreach check {deselected inputs} {
    set want [expr {$expected eq $check ? "fail" : "pass"}]
    if {[dict get $results $check] ne $want} {
      puts "test_scan_select: $design: the $check check should $want"
      incr failed
    }
  }
}
if {$failed} {
  puts "SCAN SELECT TEST FAIL"
  exit 1
}
puts "SCAN SELECT TEST PASS"
