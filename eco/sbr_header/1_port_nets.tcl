# Port net names

source [file join [file dirname [file normalize [info script]]] .. .. flow scripts eco_port_nets.tcl]
