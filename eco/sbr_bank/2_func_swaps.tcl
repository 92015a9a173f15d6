# Functional mode misses by threshold swaps

set ::env(ECO_MODE) func
source [file join [file dirname [file normalize [info script]]] .. .. flow scripts eco_vt_swaps.tcl]
