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

# Trim the feeds on the routes' parasitics
# The trim comes after the flow's repair, because the parasitics estimator
# stops any later repair (EST-0104) once a master has been swapped outside
# the resizer. The routed top is trimmed again on its extraction.
feed_setup
feed_trim grt

source [file join $script_dir route_report.tcl]
