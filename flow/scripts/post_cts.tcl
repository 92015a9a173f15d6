# Post-tree timing repair

# Read the constraints again with the tree built, so that the port delays
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(SBR_SDC)

# Repair setup and hold
estimate_parasitics -placement
repair_timing_helper

# Legalize
detailed_placement
check_placement -verbose

# Report
report_worst_slack -max
report_worst_slack -min
report_tns
