# METAL-ONLY CHANGE
# The scratch design's route runs without timing: only the change's nets are routed,
# and sign-off times the spliced result.
ECO_ROUTE_ARGS := -no_timing
