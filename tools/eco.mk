# METAL-ONLY CHANGE
# The scratch design's route runs without timing: only the change's nets are routed,
# and sign-off times the spliced result.
ECO_ROUTE_ARGS := -no_timing

# The router's length bound on each net that the change lays anew.
ECO_ROUTE_HOOK := $(abspath tools/eco_route_limits.tcl)
