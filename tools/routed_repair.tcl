# REPAIR ON THE ROUTED WIRES
# Setup and hold are repaired on extracted wires, the changed nets are routed again and
# rounds that lose are undone. The extraction is nominal, while sign-off reads the slow
# corner with its maximum RC about 0.27 ns worse, so setup keeps 0.3 ns in hand, and
# its fast corner read hold up to 0.18 ns worse, so hold keeps 0.25 ns.
set extract_args [list -ext_model_file $::env(RCX_RULES)]
repair_routed_timing -rounds 4 -setup_margin 0.3 -hold_margin 0.25 \
    -extract_args $extract_args -route_args $::all_args

# Slew and load come second, with a fifth of each limit in hand, since sign-off read
# loads up to 6% higher. Given together with hold, the rounds went to the limits and
# hold was left at -0.19 ns (runs record 017).
# The repair mends loads only where a limit is broken, and sign-off's slow corner reads
# 1.12 times the extracted capacitance. So every output whose net is above its limit
# over 1.12 gets that lower limit first (runs record 021).
source $::env(ZAP_FLOW)/load_limits.tcl
repair_routed_timing -rounds 4 -skip_hold -setup_margin 0.3 \
    -design_args {-slew_margin 20 -cap_margin 20} \
    -extract_args $extract_args -route_args $::all_args
