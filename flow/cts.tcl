source $::env(ZAP_FLOW)/common.tcl

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean arrival of the tree, so the constraints are read
# again now that it stands, and timing is repaired only then.
set ::clock_tree_built 1
source $::env(ZAP_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage_def 4_1_cts
