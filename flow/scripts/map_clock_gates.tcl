# Clock gate mapping

# Slang leaves sbr_clock_gate as a black box (SYNTH_SLANG_ARGS), and this
# fills it with the kit's integrated clock gate, whose SE pin takes the test
# enable. Synthesized as written, its latch and AND would stand bare in the
# clock path.
set cell_file [file join [file dirname [info script]] .. synth sbr_clock_gate.v]
puts "map_clock_gates: sbr_clock_gate becomes ICGx1_ASAP7_75t_R"
read_verilog -overwrite $cell_file
hierarchy -check -top $::env(DESIGN_NAME)
