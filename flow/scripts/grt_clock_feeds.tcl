# Top clock feeds at global route

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir clock_feeds.tcl]

# Time on the global route
proc top_update {} {
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}
set ::clock_tree_built 1
source $::env(SBR_SDC)
top_update

# Repair slew and long wires after the flow's setup repair
# The flow's setup repair after global routing may remove buffers, and no
# repair follows it. In the clean run of commit dcbcf06 it took the repeater
# out of a bank scan input net that the tree stage had split, and the net
# ran 194 um from one BUFx12f to 324.2 ps of slew at SS (320 ps allowed).
# Slew, capacitance and wires over 150 um are repaired here on the global
# route's parasitics, with the flow's margins, and the changed nets are
# routed again incrementally, as the flow does after its own repairs.
global_route -start_incremental
repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -max_wire_length 150
detailed_placement
global_route -end_incremental
top_update

# Trim the feeds on the routes' parasitics
# The trim comes after the flow's repair, because the parasitics estimator
# stops any later repair (EST-0104) once a master has been swapped outside
# the resizer. The routed top is trimmed again on its extraction.
feed_setup
feed_trim grt

source [file join $script_dir route_report.tcl]
