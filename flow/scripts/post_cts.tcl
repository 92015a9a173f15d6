# Post-tree timing repair

# Read the constraints again with the tree built, so that the port delays
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(SBR_SDC)

# Repair setup and hold
# The HB delay cells, which the platform bars, serve hold repair here only.
estimate_parasitics -placement
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper -hold
set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# Legalize
detailed_placement
check_placement -verbose

# Report
report_worst_slack -max
report_worst_slack -min
report_tns
