# Clock feeds on extracted parasitics

source [file join [file dirname [file normalize [info script]]] .. .. flow scripts eco_clock_feeds.tcl]
