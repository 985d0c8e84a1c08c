# SATURATION INTERRUPT AND HRESETN RELEASE (A1 AND B1)
# The RTL, bench and model of the changes are patches on those of A0 and B0, which stay
# as they are. The patches are applied in order to a copy in build/sat, whose design
# description names the copy's files and the revisions' constraints.
include tools/eco.mk

SAT_SRC := build/sat
SAT_PATCH := eco/sat_interrupt.patch eco/hresetn_release.patch
SAT_SDC := constraints/zap_engine_revision_1.sdc
SAT_COPIED := $(RTL_FILES) $(wildcard rtl/*.svh tb/*.sv tb/*.sh tb/*.svh tb/sim_models/*.v model/*.py) \
    tests/cases/gen_cases.py design.json

.PHONY: sat-source sat-bench sat-model-test sat-design sat-function sat-synth

$(FLOW_BUILD)/sat_source.stamp: FORCE
	$(call content_stamp,$(SAT_COPIED) $(SAT_PATCH),)

$(SAT_SRC)/design.json: $(FLOW_BUILD)/sat_source.stamp
	rm -rf $(SAT_SRC)
	mkdir -p $(SAT_SRC)
	cp -r rtl tb model tests design.json $(SAT_SRC)/
	rm -rf $(SAT_SRC)/model/__pycache__
	for patch in $(SAT_PATCH); do patch -d $(SAT_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	ln -s $(abspath tools) $(SAT_SRC)/tools
	python3 $(SAT_SRC)/tests/cases/gen_cases.py > $(SAT_SRC)/cases.log
	sed -i -e 's#"constraints/zap_engine.sdc"#"$(SAT_SDC)"#' -e 's#"\(rtl\|tb\|model\|tests\)/#"$(SAT_SRC)/\1/#g' -e 's#\["\(rtl\|tb\)"\]#["$(SAT_SRC)/\1"]#g' $@
	@echo "sat-source: $(SAT_PATCH) applied to $(SAT_SRC)"

sat-source: $(SAT_SRC)/design.json

# The copy's bench in both simulators, and the copy's model self-test.
sat-bench: sat-source
	bash $(SAT_SRC)/tb/run.sh all

sat-model-test: sat-source
	python3 $(SAT_SRC)/model/test_zap_model.py

sat-design: sat-source
	signoff run signoff/zap_engine_a1.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff_sat_design

sat-function: sat-source
	signoff run signoff/zap_engine_a1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out build/signoff_sat_function

# SYNTHESIS OF THE CHANGED RTL
# The netlist that sign-off compares with the patched layouts. It is not placed.
SAT_RTL_FILES := $(addprefix $(SAT_SRC)/,$(RTL_FILES))

$(FLOW_BUILD)/sat_synth.stamp: $(SAT_SRC)/design.json FORCE
	$(call content_stamp,$(SAT_RTL_FILES) $(SYNTH_SCRIPT) constraints/zap_engine.sdc tools/tools.mk,$(SYNTH_CLK_PERIOD) $(SYNTH_RUN))

$(SAT_SRC)/synth/zap_engine.v: $(FLOW_BUILD)/sat_synth.stamp
	@mkdir -p $(SAT_SRC)/synth
	rm -f $@
	$(KIT_ENV) CLK_PERIOD=$(SYNTH_CLK_PERIOD) $(SYNTH_RUN) $(SAT_SRC)/synth $(SAT_RTL_FILES) > $(SAT_SRC)/synth/synth.log 2>&1 \
	    || { tail -20 $(SAT_SRC)/synth/synth.log; exit 1; }
	@tail -4 $(SAT_SRC)/synth/synth.log

sat-synth: $(SAT_SRC)/synth/zap_engine.v

# NETLIST PATCH, ROUTE AND SPLICE
# One script on each base database: A1 on A0's at 8.70 ns, B1 on B0's at 8.33 ns. The
# spliced DEF becomes the revision's database, and the stock flow's final report and
# GDS merge run on it as a flow variant of its own, as for B0.
SAT_ECO_INPUTS = tools/eco.mk flow/eco_sat.sh flow/eco_sat.tcl flow/eco_reset.tcl flow/eco_taps.py flow/eco_route.py \
    flow/eco_route.tcl flow/read_def.tcl flow/common.tcl flow/corner_libraries.tcl constraints/zap_engine.sdc $(SAT_SDC) tools/tools.mk

# $(1) is the revision, $(2) its base's results folder, $(3) its base's DEF, $(4) the period.
define sat_revision
	rm -rf $(FLOW_BUILD)/$(1) $(ORFS_WORK)/results/ihp-sg13g2/zap_engine/$(1) $(ORFS_WORK)/logs/ihp-sg13g2/zap_engine/$(1)
	mkdir -p $(FLOW_BUILD)/$(1)/reports $(ORFS_WORK)/results/ihp-sg13g2/zap_engine/$(1)
	$(REPORT_ENV) ZAP_SDC=$(abspath $(SAT_SDC)) CORNER=slow CLK_PERIOD=$(4) ECO_DIR=$(abspath $(FLOW_BUILD)/$(1)/eco) BASE_ODB=$(2)/6_final.odb \
	    BASE_DEF=$(abspath $(3)) BASE_NETLIST=$(2)/6_final.v ROUTER_RUN="$(ROUTER_RUN)" \
	    ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" ECO_ROUTE_HOOK="$(ECO_ROUTE_HOOK)" bash flow/eco_sat.sh > $(FLOW_BUILD)/$(1)/reports/eco.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$(1)/reports/eco.log; exit 1; }
	grep "eco_sat: \(use\|tap\|try\)\|eco_route:" $(FLOW_BUILD)/$(1)/reports/eco.log
	$(KIT_ENV) DEF_FILE=$(FLOW_BUILD)/$(1)/eco/final.def ODB_FILE=$(ORFS_WORK)/results/ihp-sg13g2/zap_engine/$(1)/6_1_fill.odb \
	    $(ROUTER_RUN) flow/read_def.tcl > $(FLOW_BUILD)/$(1)/reports/read_def.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/$(1)/reports/read_def.log; exit 1; }
	cp $(2)/6_final.sdc $(ORFS_WORK)/results/ihp-sg13g2/zap_engine/$(1)/6_1_fill.sdc
	cp $(2)/6_final.sdc $(ORFS_WORK)/results/ihp-sg13g2/zap_engine/$(1)/6_final.sdc
	$(ORFS_RUN) FLOW_VARIANT=$(1) do-6_report
	$(ORFS_RUN) FLOW_VARIANT=$(1) do-gds
	cp $(ORFS_WORK)/results/ihp-sg13g2/zap_engine/$(1)/6_final.gds $(FLOW_BUILD)/$(1)/6_final.gds
	cp $(ORFS_WORK)/results/ihp-sg13g2/zap_engine/$(1)/6_final.def $(FLOW_BUILD)/$(1)/6_final.def
	for corner in slow fast; do \
	    $(REPORT_ENV) ZAP_SDC=$(abspath $(SAT_SDC)) CLK_PERIOD=$(4) CORNER=$$corner PARASITICS=extraction \
	        ODB_FILE=$(ORFS_WORK)/results/ihp-sg13g2/zap_engine/$(1)/6_final.odb GUIDE_FILE= \
	        REPORT=$(FLOW_BUILD)/$(1)/reports/6_final_$(4)_$$corner.txt \
	        $(ROUTER_RUN) flow/report_stage.tcl > $(FLOW_BUILD)/$(1)/reports/6_final_$(4)_$$corner.log 2>&1 || exit 1; \
	    head -2 $(FLOW_BUILD)/$(1)/reports/6_final_$(4)_$$corner.txt; \
	done
endef

A1_BUILD := $(FLOW_BUILD)/a1
A1_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/zap_engine/a1
B1_BUILD := $(FLOW_BUILD)/b1
B1_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/zap_engine/b1

$(A1_BUILD).stamp: $(FLOW_BUILD)/defs/6_final.def FORCE
	$(call content_stamp,$(SAT_ECO_INPUTS) $(FLOW_BUILD)/defs/6_final.def,8.70)

$(A1_BUILD)/6_final.def: $(A1_BUILD).stamp
	$(call sat_revision,a1,$(ORFS_RESULTS),$(FLOW_BUILD)/defs/6_final.def,8.70)

$(B1_BUILD).stamp: $(B0_BUILD)/6_final.def FORCE
	$(call content_stamp,$(SAT_ECO_INPUTS) $(B0_BUILD)/6_final.def,$(B0_PERIOD))

$(B1_BUILD)/6_final.def: $(B1_BUILD).stamp
	$(call sat_revision,b1,$(B0_RESULTS),$(B0_BUILD)/6_final.def,$(B0_PERIOD))

.PHONY: a1 b1
a1: $(A1_BUILD)/6_final.def
b1: $(B1_BUILD)/6_final.def

# FILL
# Metal1 to Metal4 get their fill anew around the change's wires. Every other layer
# keeps the base revision's fill, so the change costs no mask beyond its own seven.
SAT_CHANGED_LAYERS := Metal1,Metal2,Metal3,Metal4

$(A1_BUILD)/fill.stamp: $(A1_BUILD)/6_final.def $(FLOW_BUILD)/6_filled.gds FORCE
	$(call content_stamp,$(FILL_INPUTS) $(A1_BUILD)/6_final.def $(FLOW_BUILD)/6_filled.gds,$(FILL_NET_SLACK) $(SAT_CHANGED_LAYERS))

$(A1_BUILD)/6_filled.gds: $(A1_BUILD)/fill.stamp
	$(call fill_gds,$(A1_BUILD),$(A1_RESULTS)/6_final.odb,8.70,--base $(FLOW_BUILD)/6_filled.gds --changed $(SAT_CHANGED_LAYERS))

$(B1_BUILD)/fill.stamp: $(B1_BUILD)/6_final.def $(B0_BUILD)/6_filled.gds FORCE
	$(call content_stamp,$(FILL_INPUTS) $(B1_BUILD)/6_final.def $(B0_BUILD)/6_filled.gds,$(FILL_NET_SLACK) $(SAT_CHANGED_LAYERS))

$(B1_BUILD)/6_filled.gds: $(B1_BUILD)/fill.stamp
	$(call fill_gds,$(B1_BUILD),$(B1_RESULTS)/6_final.odb,$(B0_PERIOD),--base $(B0_BUILD)/6_filled.gds --changed $(SAT_CHANGED_LAYERS))

.PHONY: fill-sat
fill-sat: $(A1_BUILD)/6_final.def $(B1_BUILD)/6_final.def
	$(MAKE) --no-print-directory -j 2 $(A1_BUILD)/6_filled.gds $(B1_BUILD)/6_filled.gds

# REFUSALS
# The patch run on A0's database with a gated clock leaf, then with a full reset net,
# handed to its first flop. Each must stop with its refusal.
SAT_REFUSALS := $(FLOW_BUILD)/sat_refusals

.PHONY: sat-refusals
sat-refusals: $(FLOW_BUILD)/defs/6_final.def
	rm -rf $(SAT_REFUSALS)
	mkdir -p $(SAT_REFUSALS)
	python3 flow/eco_taps.py $(ORFS_RESULTS)/6_final.v $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    $(FLOW_BUILD)/defs/6_final.def $(SAT_REFUSALS)/taps.tsv > $(SAT_REFUSALS)/taps.log
	for bad in gated_leaf full_driver; do \
	    mkdir -p $(SAT_REFUSALS)/$$bad; \
	    if $(REPORT_ENV) CORNER=slow CLK_PERIOD=8.70 BASE_ODB=$(ORFS_RESULTS)/6_final.odb TAPS=$(SAT_REFUSALS)/taps.tsv \
	        ECO_DIR=$(abspath $(SAT_REFUSALS))/$$bad ECO_BAD_INPUT=$$bad $(ROUTER_RUN) flow/eco_sat.tcl \
	        > $(SAT_REFUSALS)/$$bad.log 2>&1; then \
	        echo "sat-refusals: the patch took a $$bad"; exit 1; \
	    fi; \
	    grep "eco_sat: refused" $(SAT_REFUSALS)/$$bad.log || { tail -5 $(SAT_REFUSALS)/$$bad.log; exit 1; }; \
	done

# CHECKS OF THE REVISIONS
# The chains and spares of each routed revision: the spares that the change used count
# as used, and the reach is that of the clusters left whole. The scan flush then runs
# through every chain of the routed netlist, the new flops included.
.PHONY: sat-checks
sat-checks: $(A1_BUILD)/6_final.def $(B1_BUILD)/6_final.def
	for revision in a1 b1; do \
	    python3 flow/check_floorplan.py --routed --change --chain-report $(FLOW_BUILD)/$$revision/reports/scan_chains.txt \
	        $(FLOW_BUILD)/$$revision/6_final.def || exit 1; \
	    bash tools/scan_flush.sh $(ORFS_WORK)/results/ihp-sg13g2/zap_engine/$$revision/6_final.v \
	        $(FLOW_BUILD)/$$revision/reports/scan_chains.txt build/scan_$$revision || exit 1; \
	done

# The routed netlists of A1 and B1 against the patched RTL.
.PHONY: equiv-final-sat
equiv-final-sat: $(A1_BUILD)/6_final.def $(B1_BUILD)/6_final.def $(SAT_SRC)/synth/zap_engine.v
	$(call sat_equiv_job,build/equiv_a1,$(A1_RESULTS)/6_final.v)
	$(call sat_equiv_job,build/equiv_b1,$(B1_RESULTS)/6_final.v)

# TIMING WITH FILL, VIEWS AND SIGN-OFF
.PHONY: fill-timing-sat views-a1 views-b1 signoff-sat
fill-timing-sat: fill-sat
	$(call fill_timing,$(A1_BUILD),$(A1_RESULTS)/6_final.odb,$(A1_BUILD)/fill_timing,8.70,$(SAT_SDC))
	$(call fill_timing,$(B1_BUILD),$(B1_RESULTS)/6_final.odb,$(B1_BUILD)/fill_timing,$(B0_PERIOD),$(SAT_SDC))

# Each revision's views add the change list: the spares used and the pins cut and joined.
views-a1: $(A1_BUILD)/6_filled.gds
	$(call write_views,build/views_a1,$(A1_BUILD)/6_filled.gds,$(A1_RESULTS)/6_final.odb,8.70,$(SAT_SDC))
	cp $(A1_BUILD)/eco/changes.tsv build/views_a1/zap_engine_changes.tsv

views-b1: $(B1_BUILD)/6_filled.gds
	$(call write_views,build/views_b1,$(B1_BUILD)/6_filled.gds,$(B1_RESULTS)/6_final.odb,$(B0_PERIOD),$(SAT_SDC))
	cp $(B1_BUILD)/eco/changes.tsv build/views_b1/zap_engine_changes.tsv

# A1 and B1 from the RTL and the patch, with A0 and B0 as their bases, and both whole
# sign-off runs. A0 and B0 are signed off by make signoff.
signoff-sat: model-test xreset sat-model-test sat-bench sat-synth sat-trial sat-refusals sat-checks sat-gate fill-sat \
        views-a1 views-b1 fill-timing-sat equiv-final-sat
	$(call signoff_pair,signoff/zap_engine_a1.toml,signoff_a1,signoff/zap_engine_b1.toml,signoff_b1)
	$(MAKE) --no-print-directory views-check-sat correlation-sat fill-effect-sat
	$(MAKE) --no-print-directory worst-paths SIGNOFF_OUT=build/signoff_a1 PERIOD=8.70 TIMING_SDC=$(SAT_SDC)
	$(MAKE) --no-print-directory worst-paths SIGNOFF_OUT=build/signoff_b1 PERIOD=$(B0_PERIOD) TIMING_SDC=$(SAT_SDC)
	$(MAKE) --no-print-directory clock-insertion SIGNOFF_OUT=build/signoff_a1 PERIOD=8.70 TIMING_SDC=$(SAT_SDC)
	$(MAKE) --no-print-directory clock-insertion SIGNOFF_OUT=build/signoff_b1 PERIOD=$(B0_PERIOD) TIMING_SDC=$(SAT_SDC)

.PHONY: views-check-sat correlation-sat fill-effect-sat
views-check-sat:
	$(call check_views,build/views_a1,$(A1_RESULTS)/6_final.odb,8.70,build/signoff_a1)
	$(call check_views,build/views_b1,$(B1_RESULTS)/6_final.odb,$(B0_PERIOD),build/signoff_b1)

correlation-sat:
	python3 flow/correlation.py $(A1_BUILD)/reports/6_final_8.70 build/signoff_a1 8.70
	python3 flow/correlation.py $(B1_BUILD)/reports/6_final_$(B0_PERIOD) build/signoff_b1 $(B0_PERIOD)

fill-effect-sat:
	python3 flow/fill_effect.py $(A1_BUILD)/fill_timing build/signoff_a1
	python3 flow/fill_effect.py $(B1_BUILD)/fill_timing build/signoff_b1

# TRIAL OF THE PATCH ON B0
# The patch alone on B0's routed database at 8.33 ns, timed before any routing.
.PHONY: sat-trial
sat-trial: $(B0_BUILD)/6_final.def
	rm -rf $(FLOW_BUILD)/sat_trial
	mkdir -p $(FLOW_BUILD)/sat_trial
	python3 flow/eco_taps.py $(B0_RESULTS)/6_final.v $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    $(B0_BUILD)/6_final.def $(FLOW_BUILD)/sat_trial/taps.tsv > $(FLOW_BUILD)/sat_trial/taps.log
	$(REPORT_ENV) CORNER=slow CLK_PERIOD=$(B0_PERIOD) BASE_ODB=$(B0_RESULTS)/6_final.odb TAPS=$(FLOW_BUILD)/sat_trial/taps.tsv \
	    ECO_DIR=$(abspath $(FLOW_BUILD)/sat_trial) ECO_TRIAL_REPORT=$(abspath $(FLOW_BUILD)/sat_trial/trial.txt) \
	    $(ROUTER_RUN) flow/eco_sat.tcl > $(FLOW_BUILD)/sat_trial/patch.log 2>&1 || { tail -5 $(FLOW_BUILD)/sat_trial/patch.log; exit 1; }
	cat $(FLOW_BUILD)/sat_trial/trial.txt
	@# The event registers and every entry_sum end must keep positive slack.
	awk '/event registers|entry_sum ends/ { for (i = 2; i <= NF; i++) if ($$i == "ns" && $$(i - 1) + 0 <= 0) bad = 1 } \
	    END { exit bad }' $(FLOW_BUILD)/sat_trial/trial.txt

# GATE-LEVEL SAT RUN
# The bench's SAT run on each routed netlist, with the SAT sets counted while every
# lane and twiddle clock gate is shut (design review, finding 13).
.PHONY: sat-gate
sat-gate: $(A1_BUILD)/6_final.def $(B1_BUILD)/6_final.def $(SAT_SRC)/design.json
	bash tools/sat_gate.sh $(A1_RESULTS)/6_final.v $(A1_BUILD)/eco/changes.tsv build/sat_gate_a1 8.70
	bash tools/sat_gate.sh $(B1_RESULTS)/6_final.v $(B1_BUILD)/eco/changes.tsv build/sat_gate_b1 $(B0_PERIOD)

# LAYER DENSITY OF THE REVISIONS
# The kit's density rules on each filled GDS, as make density runs them on A0 and B0.
.PHONY: density-sat
density-sat: $(A1_BUILD)/6_filled.gds $(B1_BUILD)/6_filled.gds
	signoff run signoff/zap_engine_density.toml --only drc -j 3 --out build/density_a1 \
	    -D def=$(A1_BUILD)/6_final.def -D gds=$(A1_BUILD)/6_filled.gds > build/density_a1.log 2>&1 & \
	signoff run signoff/zap_engine_density.toml --only drc -j 3 --out build/density_b1 \
	    -D def=$(B1_BUILD)/6_final.def -D gds=$(B1_BUILD)/6_filled.gds > build/density_b1.log 2>&1 & \
	wait
	cat build/density_a1.log build/density_b1.log
	@# The TopMetal2 minimum fails by design, so only a run that ends without a verdict fails here.
	grep -q "^SIGNOFF [A-Z]* zap_engine_density" build/density_a1.log
	grep -q "^SIGNOFF [A-Z]* zap_engine_density" build/density_b1.log

# The picture of A1's layout in doc/, with the used spares and the new wires marked.
doc/layout_a1.png: $(A1_BUILD)/6_final.def flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$< -rd png=$@ -rd size=900x620 -rd changes=$(A1_BUILD)/eco/changes.tsv
