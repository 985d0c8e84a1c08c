# B0 ROUND
# The router's repair on extracted wires, as in the A0 flow, at the B0 period. Setup
# aims at 0.4 ns, because sign-off read this database 0.22 ns worse than the router's
# extraction, and B0 keeps 2% of its period or more in hand at sign-off (runs record
# 021). Hold does not depend on the period, so the round aims at A0's own worst hold
# slack, not at the A0 flow's 0.25 ns, and buffers only what its own changes make
# worse. Its incremental detailed route takes the A0 flow's arguments.
set extract_args [list -ext_model_file $::env(RCX_RULES)]
set route_args {-droute_end_iter 64 -verbose 1}
set setup_margin 0.4
extract_parasitics -for_timing {*}$extract_args
set hold_margin [expr {min(0.25, [sta::worst_slack -min] - 0.005)}]
puts [format "eco_b0: setup margin %.3f ns, hold margin %.3f ns" $setup_margin $hold_margin]
repair_routed_timing -rounds 4 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args
source $::env(ZAP_FLOW)/load_limits.tcl
repair_routed_timing -rounds 4 -skip_hold -setup_margin $setup_margin \
    -design_args {-slew_margin 20 -cap_margin 20} \
    -extract_args $extract_args -route_args $route_args
