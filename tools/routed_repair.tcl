# REPAIR ON THE ROUTED WIRES
# Setup, hold and limits are repaired on extracted wires at sign-off's corners, the
# changed nets are routed again and rounds that lose are undone. One extraction serves
# every corner of a session, so setup and limits are repaired on the slow corner's
# capacitance and hold on the fast one's, and setup is then checked on the slow one
# again. Both aim at 2% of the period, the bound within which the flow's timing is held
# to sign-off's (specification, section Timing closure).
set period [get_property [get_clocks clk] period]
set margin [expr {0.02 * $period}]
set slow_rules [list -ext_model_file [corner_rules slow $::env(RESULTS_DIR)/rcx_slow.rules]]
set fast_rules [list -ext_model_file [corner_rules fast $::env(RESULTS_DIR)/rcx_fast.rules]]
puts [format "routed_repair: setup and hold margin %.3f ns" $margin]

repair_routed_timing -rounds 4 -skip_hold -setup_margin $margin \
    -extract_args $slow_rules -route_args $::all_args

repair_routed_timing -rounds 4 -setup_margin 0 -hold_margin $margin \
    -extract_args $fast_rules -route_args $::all_args

# Slew and load come last, with a fifth of each limit in hand. Given together with
# hold, the rounds went to the limits and hold was left at -0.19 ns (runs record 017).
repair_routed_timing -rounds 4 -skip_hold -setup_margin $margin \
    -design_args {-slew_margin 20 -cap_margin 20} \
    -extract_args $slow_rules -route_args $::all_args

# Hold is repaired once more after slew and load, aiming at a small margin only, so that
# few cells go in where the wires are crowded. With the spares, two ends at INV0's
# bit-mask pins were left at -0.033 ns on the fast wires: the rounds aiming at 2% of
# the period did not route round the macro's pins (runs record 039).
repair_routed_timing -rounds 4 -setup_margin 0 -hold_margin 0.03 \
    -extract_args $fast_rules -route_args $::all_args
