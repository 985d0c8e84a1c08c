# B0 ROUND
# The router's repair on extracted wires at sign-off's corners, as in the A0 flow, at
# the B0 period. Setup aims at 2% of the period, the bound within which the flow's
# timing is held to sign-off's. Hold does not depend on the period, so the round aims at
# A0's own worst hold slack on the fast corner's wires, and buffers only what its own
# changes make worse. Its incremental detailed route takes the A0 flow's arguments.
# Hold is repaired again after slew and load, whose rounds judge hold on the slow
# corner's wires alone: with the spares, a slew buffer left one end at -0.004 ns on
# the fast wires (runs record 038).
set route_args {-droute_end_iter 64 -verbose 1}
set setup_margin [expr {0.02 * $::env(CLK_PERIOD)}]
set slow_rules [list -ext_model_file [corner_rules slow $::env(ECO_RESULTS)/rcx_slow.rules]]
set fast_rules [list -ext_model_file [corner_rules fast $::env(ECO_RESULTS)/rcx_fast.rules]]

extract_parasitics -for_timing {*}$fast_rules
set hold_margin [expr {min($setup_margin, [sta::worst_slack -min] - 0.005)}]
extract_parasitics -for_timing {*}$slow_rules
puts [format "eco_b0: setup slack %.3f ns, setup margin %.3f ns, hold margin %.3f ns" \
    [sta::worst_slack -max] $setup_margin $hold_margin]

repair_routed_timing -rounds 4 -skip_hold -setup_margin $setup_margin \
    -extract_args $slow_rules -route_args $route_args
repair_routed_timing -rounds 4 -setup_margin 0 -hold_margin $hold_margin \
    -extract_args $fast_rules -route_args $route_args
repair_routed_timing -rounds 4 -skip_hold -setup_margin $setup_margin \
    -design_args {-slew_margin 20 -cap_margin 20} \
    -extract_args $slow_rules -route_args $route_args
repair_routed_timing -rounds 4 -setup_margin 0 -hold_margin $hold_margin \
    -extract_args $fast_rules -route_args $route_args
