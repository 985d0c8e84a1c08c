source $::env(ZAP_FLOW)/common.tcl
source $::env(ZAP_FLOW)/extraction.tcl

# CONSTRAINTS ON EXTRACTED WIRES
# Port budgets count from the mean arrival of the tree, which the constraints compute
# when they are read, so they are read again once the routed wires are extracted.
extract_at_corner slow $::env(RESULTS_DIR)/5_2_route_slow.spef
set ::clock_tree_built 1
source $::env(ZAP_SDC)

# REPAIR ON THE ROUTED WIRES
# The router's own repair of setup, hold, slew and load on extracted wires, with its
# incremental routing (ROUTED_REPAIR_TCL, see Tools, section Routing).
source $::env(ROUTED_REPAIR_TCL)

# SLACK ON THE ROUTED WIRES
extract_at_corner slow $::env(RESULTS_DIR)/5_2_route.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
