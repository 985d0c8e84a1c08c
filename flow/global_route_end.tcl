source $::env(ZAP_FLOW)/common.tcl

# BUFFERS IN CHANNELS
global_route -start_incremental
clear_channels
detailed_placement
global_route -end_incremental
