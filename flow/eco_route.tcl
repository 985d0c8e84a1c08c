# SCRATCH DESIGN
# Only the nets of the change are regular nets here, so only they are routed, on
# Metal2 to Metal4 and into the pins on Metal1.
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro {512x32 64x64 256x48 256x16} {
    read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(SCRATCH_DEF)
set_routing_layers -signal Metal2-Metal4
set eco_route_extra {}
if {$::env(ECO_ROUTE_HOOK) ne ""} {
    source $::env(ECO_ROUTE_HOOK)
}

# ROUTES
global_route -guide_file $::env(ECO_DIR)/scratch.guide
detailed_route -output_drc $::env(ECO_DIR)/scratch_drc.rpt {*}$::env(ECO_ROUTE_ARGS) {*}$eco_route_extra
write_def $::env(ECO_DIR)/routed.def
