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
