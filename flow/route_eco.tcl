# SLACK ON THE ROUTED WIRES
# A repair of slew, load, setup and hold at this point (extraction, repair_design,
# repair_timing, incremental global and detailed route) cured sign-off's slew and load
# misses once, but with 434 hold cells its incremental detailed route ended with 416
# markers and antenna repair left shorts that stopped extraction. Until the channels
# leave room for it, the routed slack is only reported here.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef
report_worst_slack -max
report_worst_slack -min
