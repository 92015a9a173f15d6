# Slew misses by threshold swaps of their drivers

set ::env(ECO_MODE) func
source [file join [file dirname [file normalize [info script]]] .. .. flow scripts eco_slew_swaps.tcl]
