ZAP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = 512x32 64x64 256x48 256x16

# DESIGN
export DESIGN_NAME = zap_engine
export DESIGN_NICKNAME = zap_engine
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(ZAP_ROOT)/build/synth/zap_engine.v
export SDC_FILE = $(ZAP_ROOT)/constraints/zap_engine.sdc
export ZAP_SDC = $(SDC_FILE)
export ZAP_FLOW = $(ZAP_ROOT)/flow
export ZAP_REPORTS = $(ZAP_ROOT)/build/flow/reports
export ZAP_DEFS = $(ZAP_ROOT)/build/flow/defs
export NUM_CORES = 8

# LIBRARIES
# Every corner carries the macros' own views, so that repair sees them at both ends.
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/RM_IHPSG13_1P_$(macro)_c2_bm_bist.lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/RM_IHPSG13_1P_$(macro)_c2_bm_bist.gds)

# FLOORPLAN
# The outline is derived from the synthesized cell area in outline.tcl. Setting
# FLOORPLAN_HEIGHT freezes it: the RTL freeze fixed H at the derived 1617.84 um.
export FLOORPLAN_HEIGHT = 1617.84
export CORE_UTILIZATION_TARGET = 0.53
export CORE_ASPECT = 1.5
export NOTCH_WIDTH_SHARE = 0.40
export NOTCH_HEIGHT_SHARE = 0.45
export PRE_FLOORPLAN_TCL = $(ZAP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(ZAP_FLOW)/floorplan.tcl
export MAKE_TRACKS = $(ZAP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(ZAP_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SKIP_REPAIR_TIE_FANOUT = 0
export REMOVE_ABC_BUFFERS = 0

# MACROS
export MACRO_PLACEMENT_TCL = $(ZAP_FLOW)/macro_place.tcl
# As macro_halo in flow/common.tcl.
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = $(ZAP_FLOW)/regions.tcl
export LANE_REGION_CELLS = u_sequencer.* u_banks.*
export LANE_REGION_EXCLUDE = u_sequencer.u_inv* u_banks.u_buf*

# POWER GRID
export PDN_TCL = $(ZAP_FLOW)/pdn.tcl
# Pins are placed once the grid stands, so they keep clear of its vias.
export POST_PDN_TCL = $(ZAP_FLOW)/pins.tcl

# PLACEMENT
# The lane region is held to 65% with the clock tree and repair still to come, so
# global placement aims lower.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(ZAP_FLOW)/global_place_end.tcl
export POST_RESIZE_TCL = $(ZAP_FLOW)/resize.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# SPARE CELLS
# One cluster's cells as master:count, the pitch of the cluster grid, the distance from
# every logic cell to a whole cluster, and the clearance round each signal pin
# (specification, section Spare cells).
export SPARE_CELLS = sg13g2_sdfrbpq_1:1 sg13g2_mux2_1:1 sg13g2_nand2_1:1 sg13g2_nor2_1:1 sg13g2_a21oi_1:1 \
    sg13g2_o21ai_1:1 sg13g2_a22oi_1:1 sg13g2_xor2_1:1 sg13g2_inv_1:1 sg13g2_inv_4:1 sg13g2_buf_2:1 sg13g2_buf_4:1
export SPARE_PITCH = 170
export SPARE_REACH = 200
export SPARE_PIN_CLEARANCE = 30

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. Timing is repaired in the hook, once the
# constraints have been read again on the tree. The tree builder spaces the root's buffers
# itself, so CTS_BUF_DISTANCE stays unset (see Tools, section Clock tree).
export CTS_CLUSTER_SIZE = 8
# CTS_ARGS replaces the flow's own arguments, so the cluster size is repeated in it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ZAP_FLOW)/cts_gated.tcl
export POST_CTS_TCL = $(ZAP_FLOW)/cts.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(ZAP_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ZAP_FLOW)/global_route_end.tcl
export POST_DETAIL_ROUTE_TCL = $(ZAP_FLOW)/route_eco.tcl
# Plain fill cells only, since decap cells break the kit's rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
