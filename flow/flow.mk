# The including Makefile keeps its own default goal.
FLOW_OUTER_GOAL := $(.DEFAULT_GOAL)
include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
FLOW_THREADS := 8
FLOW_BUILD := build/flow
ORFS_WORK := $(abspath build/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/zap_engine/base
ORFS_RUN = cd $(ORFS_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS)
KIT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
REPORT_ENV = $(KIT_ENV) ZAP_FLOW=$(abspath flow) ZAP_SDC=$(abspath constraints/zap_engine.sdc) ZAP_MODE=func \
    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_CLK_PERIOD ?= 8.33
PLACE_PERIODS := 8.70 8.33

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and settings and is rewritten only when
# they change, so a stage is redone when its inputs' content changes, not their dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: synth floorplan place resize cts grt route final eco layout-picture FORCE
.DELETE_ON_ERROR:
FORCE:

# SYNTHESIS
# The netlist is built for B0's 8.33 ns, since B0's ECO may change only 4% of the cells.
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SCRIPT) constraints/zap_engine.sdc tools/tools.mk
$(FLOW_BUILD)/synth.stamp: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_CLK_PERIOD) $(SYNTH_RUN))

build/synth/zap_engine.v: $(FLOW_BUILD)/synth.stamp
	@mkdir -p build/synth
	rm -f $@
	$(KIT_ENV) CLK_PERIOD=$(SYNTH_CLK_PERIOD) $(SYNTH_RUN) build/synth $(RTL_FILES) > build/synth/synth.log 2>&1 || { tail -20 build/synth/synth.log; exit 1; }
	@tail -12 build/synth/synth.log

synth: build/synth/zap_engine.v

# FLOORPLAN
FLOORPLAN_INPUTS = build/synth/zap_engine.v constraints/zap_engine.sdc flow/config.mk tools/tools.mk \
    flow/common.tcl flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl \
    flow/macro_place.tcl flow/regions.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl
$(FLOW_BUILD)/floorplan.stamp: build/synth/zap_engine.v FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_HEIGHT))

$(FLOW_BUILD)/defs/2_4_floorplan_pdn.def: $(FLOW_BUILD)/floorplan.stamp
	@mkdir -p $(ORFS_WORK) $(FLOW_BUILD)/reports
	rm -f $(FLOW_BUILD)/defs/*.def
	rm -rf $(ORFS_RESULTS) $(ORFS_WORK)/logs $(ORFS_WORK)/reports $(ORFS_WORK)/objects
	$(ORFS_RUN) do-yosys-canonicalize do-yosys do-1_synth
	$(ORFS_RUN) do-floorplan

floorplan: $(FLOW_BUILD)/defs/2_4_floorplan_pdn.def

# PLACEMENT
PLACE_INPUTS = $(FLOW_BUILD)/defs/2_4_floorplan_pdn.def flow/config.mk constraints/zap_engine.sdc tools/tools.mk \
    flow/common.tcl flow/fastroute.tcl flow/scan_stitch.tcl flow/spares.tcl flow/global_place_end.tcl \
    flow/report_place.tcl
$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/defs/2_4_floorplan_pdn.def FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(PLACE_PERIODS))

$(FLOW_BUILD)/defs/3_3_place_gp.def: $(FLOW_BUILD)/place.stamp
	rm -f $@ $(ORFS_RESULTS)/3_*
	$(ORFS_RUN) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	for period in $(PLACE_PERIODS); do \
	    $(REPORT_ENV) CLK_PERIOD=$$period ODB_FILE=$(ORFS_RESULTS)/3_3_place_gp.odb REPORT=$(FLOW_BUILD)/reports/place_$$period.txt \
	        $(ROUTER_RUN) flow/report_place.tcl > $(FLOW_BUILD)/reports/place_$$period.log 2>&1 || exit 1; \
	    cat $(FLOW_BUILD)/reports/place_$$period.txt; \
	done

place: $(FLOW_BUILD)/defs/3_3_place_gp.def

# STAGE DEFS AND REPORTS
# The router's database is read only by the router, so each stage leaves a DEF as well.
write_stage_def = $(KIT_ENV) ODB_FILE=$(ORFS_RESULTS)/$(1).odb DEF_FILE=$(FLOW_BUILD)/defs/$(1).def \
    $(ROUTER_RUN) flow/write_def.tcl > $(FLOW_BUILD)/reports/$(1)_def.log 2>&1

# Setup at the slow corner and hold at the fast one, at each period, on the given parasitics.
define report_stage
	for period in $(PLACE_PERIODS); do for corner in slow fast; do \
	    $(REPORT_ENV) CLK_PERIOD=$$period CORNER=$$corner PARASITICS=$(2) ODB_FILE=$(ORFS_RESULTS)/$(1).odb \
	        GUIDE_FILE=$(ORFS_RESULTS)/route.guide \
	        REPORT=$(FLOW_BUILD)/reports/$(1)_$${period}_$$corner.txt \
	        $(ROUTER_RUN) flow/report_stage.tcl > $(FLOW_BUILD)/reports/$(1)_$${period}_$$corner.log 2>&1 || exit 1; \
	    cat $(FLOW_BUILD)/reports/$(1)_$${period}_$$corner.txt; \
	done; done
endef

# REPAIR AND DETAILED PLACEMENT
RESIZE_INPUTS = $(PLACE_INPUTS) $(FLOW_BUILD)/defs/3_3_place_gp.def flow/resize.tcl
$(FLOW_BUILD)/resize.stamp: $(FLOW_BUILD)/defs/3_3_place_gp.def FORCE
	$(call content_stamp,$(RESIZE_INPUTS),)

$(FLOW_BUILD)/defs/3_5_place_dp.def: $(FLOW_BUILD)/resize.stamp
	rm -f $@ $(ORFS_RESULTS)/3_4_* $(ORFS_RESULTS)/3_5_* $(ORFS_RESULTS)/3_place.*
	$(ORFS_RUN) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call write_stage_def,3_5_place_dp)

resize: $(FLOW_BUILD)/defs/3_5_place_dp.def

# CLOCK TREE
CTS_INPUTS = $(RESIZE_INPUTS) $(FLOW_BUILD)/defs/3_5_place_dp.def flow/cts.tcl flow/cts_gated.tcl
$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/defs/3_5_place_dp.def FORCE
	$(call content_stamp,$(CTS_INPUTS),)

$(FLOW_BUILD)/defs/4_1_cts.def: $(FLOW_BUILD)/cts.stamp
	rm -f $@ $(ORFS_RESULTS)/4_*
	$(ORFS_RUN) do-4_1_cts do-4_cts
	$(call report_stage,4_cts,placement)

cts: $(FLOW_BUILD)/defs/4_1_cts.def

# GLOBAL ROUTE
GRT_INPUTS = $(CTS_INPUTS) $(FLOW_BUILD)/defs/4_1_cts.def flow/global_route.tcl flow/global_route_end.tcl
$(FLOW_BUILD)/grt.stamp: $(FLOW_BUILD)/defs/4_1_cts.def FORCE
	$(call content_stamp,$(GRT_INPUTS),)

$(FLOW_BUILD)/defs/5_1_grt.def: $(FLOW_BUILD)/grt.stamp
	rm -f $@ $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/route.guide
	$(ORFS_RUN) do-5_1_grt
	cp $(ORFS_WORK)/reports/ihp-sg13g2/zap_engine/base/congestion.rpt $(FLOW_BUILD)/reports/5_1_grt_congestion.rpt
	grep -A10 "Final congestion report" $(ORFS_WORK)/logs/ihp-sg13g2/zap_engine/base/5_1_grt.log | tail -n +1
	$(call write_stage_def,5_1_grt)
	$(call report_stage,5_1_grt,global_routing)

grt: $(FLOW_BUILD)/defs/5_1_grt.def

# DETAILED ROUTE, ANTENNAS AND FILL
ROUTE_INPUTS = $(GRT_INPUTS) $(FLOW_BUILD)/defs/5_1_grt.def flow/route_eco.tcl flow/extraction.tcl tools/routed_repair.tcl
$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/defs/5_1_grt.def FORCE
	$(call content_stamp,$(ROUTE_INPUTS),)

$(FLOW_BUILD)/defs/5_3_fillcell.def: $(FLOW_BUILD)/route.stamp
	rm -f $@ $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.*
	$(ORFS_RUN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_stage_def,5_2_route)
	$(call write_stage_def,5_3_fillcell)

route: $(FLOW_BUILD)/defs/5_3_fillcell.def

# FINAL DATABASE, GDS AND PICTURE
# The GDS merges the kit's cells and the SRAMs' own layouts into the routed DEF.
FINAL_INPUTS = $(ROUTE_INPUTS) $(FLOW_BUILD)/defs/5_3_fillcell.def
$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/defs/5_3_fillcell.def FORCE
	$(call content_stamp,$(FINAL_INPUTS),)

$(FLOW_BUILD)/defs/6_final.def: $(FLOW_BUILD)/final.stamp
	rm -f $@ $(FLOW_BUILD)/6_final.gds $(ORFS_RESULTS)/6_*
	$(ORFS_RUN) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_RUN) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $(FLOW_BUILD)/6_final.gds
	cp $(ORFS_RESULTS)/6_final.def $@
	$(call report_stage,6_final,extraction)

final: $(FLOW_BUILD)/defs/6_final.def

# B0 TIMING ECO
# One round on the routed A0 database at 8.33 ns, with the frozen netlist, floorplan,
# pins, grid and clock tree. The stock flow's final report and GDS merge then run on
# the round's database as a flow variant of their own.
B0_PERIOD := 8.33
B0_BUILD := $(FLOW_BUILD)/b0
B0_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/zap_engine/b0
FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)
ECO_INPUTS = $(FINAL_INPUTS) $(FLOW_BUILD)/defs/6_final.def flow/eco_b0.tcl tools/eco_repair.tcl
$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/defs/6_final.def FORCE
	$(call content_stamp,$(ECO_INPUTS),$(B0_PERIOD))

$(B0_BUILD)/6_final.def: $(FLOW_BUILD)/eco.stamp
	rm -rf $(B0_BUILD) $(B0_RESULTS) $(ORFS_WORK)/logs/ihp-sg13g2/zap_engine/b0
	mkdir -p $(B0_BUILD)/reports $(B0_RESULTS)
	$(REPORT_ENV) CLK_PERIOD=$(B0_PERIOD) ZAP_MODE=flow A0_ODB=$(ORFS_RESULTS)/6_final.odb ECO_RESULTS=$(B0_RESULTS) \
	    FILL_CELLS="$(FILL_CELLS)" ECO_REPAIR_TCL=$(abspath tools/eco_repair.tcl) \
	    $(ROUTER_RUN) flow/eco_b0.tcl > $(B0_BUILD)/reports/eco.log 2>&1 || { tail -20 $(B0_BUILD)/reports/eco.log; exit 1; }
	grep "$(ECO_LOG_LINES)" $(B0_BUILD)/reports/eco.log
	cp $(B0_RESULTS)/6_1_fill.sdc $(B0_RESULTS)/6_final.sdc
	$(ORFS_RUN) FLOW_VARIANT=b0 do-6_report
	$(ORFS_RUN) FLOW_VARIANT=b0 do-gds
	cp $(B0_RESULTS)/6_final.gds $(B0_BUILD)/6_final.gds
	cp $(B0_RESULTS)/6_final.def $@
	for corner in slow fast; do \
	    $(REPORT_ENV) CLK_PERIOD=$(B0_PERIOD) CORNER=$$corner PARASITICS=extraction ODB_FILE=$(B0_RESULTS)/6_final.odb \
	        GUIDE_FILE= REPORT=$(B0_BUILD)/reports/6_final_$(B0_PERIOD)_$$corner.txt \
	        $(ROUTER_RUN) flow/report_stage.tcl > $(B0_BUILD)/reports/6_final_$(B0_PERIOD)_$$corner.log 2>&1 || exit 1; \
	    cat $(B0_BUILD)/reports/6_final_$(B0_PERIOD)_$$corner.txt; \
	done
	python3 flow/check_frozen.py --start $(FLOW_BUILD)/defs/6_final.def --final $@ --changes $(B0_BUILD)/changed_instances.tsv

eco: $(B0_BUILD)/6_final.def

# The picture of the routed layout in doc/ is generated by flow/picture.py.
doc/layout.png: $(FLOW_BUILD)/defs/6_final.def flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$< -rd png=$@ -rd size=900x620

layout-picture: doc/layout.png

# PICTURE
.PHONY: place-picture
place-picture: $(FLOW_BUILD)/defs/3_3_place_gp.def
	@mkdir -p $(FLOW_BUILD)/pictures
	klayout -zz -r flow/picture.py -rd def_file=$< -rd png=$(FLOW_BUILD)/pictures/3_3_place_gp.png

.DEFAULT_GOAL := $(FLOW_OUTER_GOAL)

# FILL
# The kit's fill over the L, then our own rectangles up to each tile's target, added to
# the GDS alone after each revision's last routing change. B0's round starts from A0's
# database before fill, so the fill of each revision is made from its own final GDS. The
# flow's own setup timing of the routed database lists the nets that fill keeps away
# from (flow/fill_nets.tcl), one mode a session.
FILL_NET_SLACK := 1.5
FILL_INPUTS = flow/fill.py flow/fill_target.py flow/fill_nets.tcl flow/check_notch.py flow/config.mk \
    flow/corner_libraries.tcl flow/common.tcl flow/extraction.tcl constraints/zap_engine.sdc

# $(1) is the build folder, $(2) the routed database, $(3) the period and $(4) more
# options of flow/fill.py.
define fill_gds
	rm -rf $(1)/fill $(1)/6_filled.gds
	mkdir -p $(1)/fill
	for mode in func shift; do \
	    period=$(3); [ $$mode = shift ] && period=40.0; \
	    $(REPORT_ENV) ZAP_MODE=$$mode CORNER=slow CLK_PERIOD=$$period ODB_FILE=$(2) FILL_NET_SLACK=$(FILL_NET_SLACK) \
	        FILL_NETS=$(1)/fill/nets_$$mode.txt $(ROUTER_RUN) flow/fill_nets.tcl > $(1)/fill/nets_$$mode.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || { tail -5 $(1)/fill/nets_*.log; exit 1; }; done
	grep -h "fill_nets:" $(1)/fill/nets_func.log $(1)/fill/nets_shift.log
	python3 flow/fill.py flow/config.mk $(1)/6_final.gds $(1)/6_filled.gds --shapes $(1)/fill/shapes.txt \
	    --work $(1)/fill --nets $(1)/fill/nets_func.txt $(1)/fill/nets_shift.txt $(4) > $(1)/fill/fill.log 2>&1 \
	    || { tail -5 $(1)/fill/fill.log; exit 1; }
	grep "^fill:" $(1)/fill/fill.log
endef

$(FLOW_BUILD)/fill.stamp: $(FLOW_BUILD)/defs/6_final.def FORCE
	$(call content_stamp,$(FILL_INPUTS) $(FLOW_BUILD)/defs/6_final.def,$(FILL_NET_SLACK))

$(FLOW_BUILD)/6_filled.gds: $(FLOW_BUILD)/fill.stamp
	$(call fill_gds,$(FLOW_BUILD),$(ORFS_RESULTS)/6_final.odb,8.70)

$(B0_BUILD)/fill.stamp: $(B0_BUILD)/6_final.def FORCE
	$(call content_stamp,$(FILL_INPUTS) $(B0_BUILD)/6_final.def,$(FILL_NET_SLACK))

$(B0_BUILD)/6_filled.gds: $(B0_BUILD)/fill.stamp
	$(call fill_gds,$(B0_BUILD),$(B0_RESULTS)/6_final.odb,$(B0_PERIOD))

# Both revisions side by side, once their routed databases are built.
fill: $(FLOW_BUILD)/defs/6_final.def $(B0_BUILD)/6_final.def
	$(MAKE) --no-print-directory -j 2 $(FLOW_BUILD)/6_filled.gds $(B0_BUILD)/6_filled.gds

# TIMING WITH FILL
# Each revision and mode timed on the flow's extraction at sign-off's corners, without
# the fill and with it as grounded metal, for flow/fill_effect.py.
define fill_timing
	rm -rf $(3)
	mkdir -p $(3)
	for run in plain:func:slow plain:func:fast filled:func:slow filled:func:fast \
	           plain:shift:slow plain:shift:fast filled:shift:slow filled:shift:fast; do \
	    kind=$${run%%:*}; rest=$${run#*:}; mode=$${rest%:*}; corner=$${rest#*:}; \
	    period=$(4); [ $$mode = shift ] && period=40.0; \
	    shapes=; [ $$kind = filled ] && shapes=$(1)/fill/shapes.txt; \
	    $(REPORT_ENV) ZAP_SDC=$(abspath $(or $(5),constraints/zap_engine.sdc)) ZAP_MODE=$$mode CLK_PERIOD=$$period \
	        CORNER=$$corner PARASITICS=extraction ODB_FILE=$(2) \
	        GUIDE_FILE= FILL_SHAPES=$$shapes REPORT=$(3)/$${kind}_$${mode}_$$corner.txt \
	        $(ROUTER_RUN) flow/report_stage.tcl > $(3)/$${kind}_$${mode}_$$corner.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || { tail -5 $(3)/*.log; exit 1; }; done
	head -q -n 2 $(3)/*.txt
	grep "fill_shapes:" $(3)/filled_func_slow.log
endef

.PHONY: fill fill-timing
fill-timing: fill
	$(call fill_timing,$(FLOW_BUILD),$(ORFS_RESULTS)/6_final.odb,$(FLOW_BUILD)/fill_timing,8.70)
	$(call fill_timing,$(B0_BUILD),$(B0_RESULTS)/6_final.odb,$(B0_BUILD)/fill_timing,$(B0_PERIOD))
