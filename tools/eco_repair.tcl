# B0 ROUND
# The router's repair on extracted wires, as in the A0 flow, at the B0 period. Setup
# keeps 0.3 ns in hand for sign-off's maximum RC and hold 0.25 ns for its minimum RC.
# Its incremental detailed route takes the A0 flow's arguments.
set extract_args [list -ext_model_file $::env(RCX_RULES)]
set route_args {-droute_end_iter 64 -verbose 1}
repair_routed_timing -rounds 4 -setup_margin 0.3 -hold_margin 0.25 \
    -extract_args $extract_args -route_args $route_args
repair_routed_timing -rounds 4 -skip_hold -setup_margin 0.3 \
    -design_args {-slew_margin 20 -cap_margin 20} \
    -extract_args $extract_args -route_args $route_args
