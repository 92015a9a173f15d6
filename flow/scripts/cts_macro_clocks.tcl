# Macro clock pins off the tree

# Take every SRAM clock pin off its net before the tree is built. The tree
# builder would otherwise put the macros on a tree of their own, balanced
# apart from the flops that launch and capture their data, and their hold
# buffers would grow with the gap. cts_repair.tcl hangs them on the register
# tree once it stands.
set ::sbr_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp {^[rw]?clk$} $pin] || $net eq "NULL"} {
      continue
    }
    lappend ::sbr_macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "cts_macro_clocks: [llength $::sbr_macro_clocks] macro clock pins taken off the tree"
if {[llength $::sbr_macro_clocks] == 0} {
  error "cts_macro_clocks: no macro clock pin found"
}
