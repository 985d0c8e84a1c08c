source $::env(ZAP_FLOW)/common.tcl

# REPAIR ON THE ROUTED WIRES
# The router's own repair of setup, hold, slew and load on extracted wires, with its
# incremental routing (ROUTED_REPAIR_TCL, see Tools, section Routing).
source $::env(ROUTED_REPAIR_TCL)

# SLACK ON THE ROUTED WIRES
set extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract_args
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
