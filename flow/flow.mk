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
REPORT_ENV = $(KIT_ENV) ZAP_FLOW=$(abspath flow) ZAP_SDC=$(abspath constraints/zap_engine.sdc) ZAP_MODE=func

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

.PHONY: synth floorplan place FORCE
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
    flow/common.tcl flow/fastroute.tcl flow/scan_stitch.tcl flow/report_place.tcl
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

# PICTURE
.PHONY: place-picture
place-picture: $(FLOW_BUILD)/defs/3_3_place_gp.def
	@mkdir -p $(FLOW_BUILD)/pictures
	klayout -zz -r flow/picture.py -rd def_file=$< -rd png=$(FLOW_BUILD)/pictures/3_3_place_gp.png

.DEFAULT_GOAL := $(FLOW_OUTER_GOAL)
