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
# The top's config skips the flow's repair after global route, so that
# repair sees the trimmed feeds. The trim swaps flavors only and needs no
# new route.
feed_setup
feed_trim grt

# Repair as the flow does after global route
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

source [file join $script_dir route_report.tcl]
