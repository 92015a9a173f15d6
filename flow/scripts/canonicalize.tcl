# Canonicalize hook

# Map clock gates
# Slang leaves sbr_clock_gate as a black box (SYNTH_SLANG_ARGS), and this
# fills it with the kit's integrated clock gate, whose SE pin takes the test
# enable. Synthesized as written, its latch and AND would stand bare in the
# clock path.
set cell_file [file join [file dirname [info script]] .. synth sbr_clock_gate.v]
puts "canonicalize: sbr_clock_gate becomes ICGx1_ASAP7_75t_R"
read_verilog -overwrite $cell_file
hierarchy -check -top $::env(DESIGN_NAME)

# Strip partition parameters
# A black-box partition keeps its resolved parameters on the instance, which
# OpenSTA's Verilog reader rejects. The partition is built at its default, so
# the value is dropped.
if {[llength [tee -q -s result.string select -list t:sbr_bank]] > 0} {
  puts "canonicalize: FB_QUEUE_DEPTH removed from the sbr_bank instances"
  setparam -unset FB_QUEUE_DEPTH t:sbr_bank
}

# Keep the bypass flops of tied macro inputs
# A wrapper whose write-data pins are tied in part (u_peer's wd_in[255:128])
# captures one constant-folded net in every upper bypass flop, and nothing
# reads those flops, so synthesis merges and then drops them. The
# specification wants every macro input observable, so each flop and its
# output wire keep their own keep attribute. Only a level that names its
# wrappers in SYNTH_KEEP_BYPASS is touched.
if {[info exists ::env(SYNTH_KEEP_BYPASS)]} {
  yosys proc
  foreach instance $::env(SYNTH_KEEP_BYPASS) {
    set pattern "*\$$::env(DESIGN_NAME).$instance"
    set selected [tee -q -s result.string select -list $pattern]
    set modules [lsearch -all -inline -glob [split [string trim $selected] \n] $pattern]
    if {[llength $modules] != 1} {
      error "canonicalize: no single wrapper module for $instance, found '$modules'"
    }
    set module [lindex $modules 0]
    setattr -set keep 1 "$module/w:bypass_q" %ci1 c:* %i
    setattr -set keep 1 "$module/w:bypass_q"
    puts "canonicalize: bypass flops of $instance ($module) kept"
  }
}
