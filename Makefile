include flow/flow.mk
include flow/scan.mk
include flow/sat.mk

SIGNOFF_CONFIG := signoff/zap_engine.toml
SIGNOFF_B0_CONFIG := signoff/zap_engine_b0.toml
SIGNOFF_CORES := 6

.PHONY: check model-test bench xreset function floorplan-check spare-check early views views-b0 views-check views-check-b0 correlation fill-effect density clock-insertion eco-probe signoff worst-paths help

help:
	@echo "make check      landing checks: sign-off function groups, model, flow to global placement, equivalence, early sign-off, floorplan check"
	@echo "make bench      every bench run in both simulators"
	@echo "make xreset     four-state reset check; make scan-flush: shift a pattern through every chain of the placed netlist"
	@echo "make synth | floorplan | place   flow stages into build/"
	@echo "make spare-check   spare counts, keep-outs, ties and reach on the routed A0 and B0 DEFs"
	@echo "make eco        the B0 timing ECO round on the routed A0 database; make eco-probe: B0 with a restructured gate and a moved cell"
	@echo "make fill       the kit's fill and our own fill to the density target over the L of A0 and B0; make fill-timing: both timed with the fill as grounded metal"
	@echo "make density    the kit's density rules on both filled GDSs; make equiv-final: the routed netlists against the RTL"
	@echo "make clock-insertion SIGNOFF_OUT=build/signoff_full PERIOD=8.70   clock arrival and skew of a sign-off run at each corner"
	@echo "make signoff    every stage of A0 and B0 from the RTL, and both whole sign-off runs"
	@echo "make sat-source | sat-bench | sat-function   A1's and B1's patched copy (saturation interrupt, hresetn release), its bench, its function sign-off"
	@echo "make a1 | b1    both changes made on the spares of A0's and B0's routed databases"
	@echo "make worst-paths SIGNOFF_OUT=build/signoff_full PERIOD=8.70   five worst setup and hold paths of a whole sign-off run"

# MODEL
model-test:
	python3 model/test_zap_model.py

# BENCH
bench:
	bash tb/run.sh all

# FOUR-STATE RESET CHECK
xreset:
	bash tools/xreset.sh

# SIGN-OFF FUNCTION GROUPS
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff_function

# EARLY SIGN-OFF OF THE PLACED DESIGN
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/defs/3_3_place_gp.def -j $(SIGNOFF_CORES) --out build/signoff_early

# FLOORPLAN AND SCAN TARGETS
floorplan-check: place
	python3 flow/check_floorplan.py --def $(FLOW_BUILD)/defs/3_3_place_gp.def

# SPARE CELLS OF THE ROUTED REVISIONS
# The floorplan check's spare targets on the routed DEFs of A0 and B0, whose repairs and
# clock tree add cells that the spares must reach too.
spare-check: $(FLOW_BUILD)/defs/6_final.def $(B0_BUILD)/6_final.def
	python3 flow/check_floorplan.py --spares-only $(FLOW_BUILD)/defs/6_final.def
	python3 flow/check_floorplan.py --spares-only $(B0_BUILD)/6_final.def

check: model-test xreset function sat-model-test sat-bench sat-design place equiv early floorplan-check scan-flush
	@echo "check: every landing step passed"

# HAND-OFF VIEWS
# GDS, LEF, Liberty and SPEF for each corner, netlist and SDC of a final database, for
# A0 at 8.70 ns and B0 at 8.33 ns. The footprint check then looks for any shape of the
# GDS or the LEF in the notch, the ports check holds the LEF's and each Liberty's ports
# to the netlist's, and the pins check the LEF's port rectangles to the GDS's labelled
# pin shapes.
define write_views
	@mkdir -p $(1)
	cp $(2) $(1)/zap_engine.gds
	for run in slow:func typ:func fast:func slow:shift; do \
	    period=$(4); [ $${run#*:} = shift ] && period=40.0; \
	    CORNER=$${run%:*} ZAP_MODE=$${run#*:} CLK_PERIOD=$$period \
	        PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	        VIEWS_DIR=$(1) ODB_FILE=$(3) ZAP_SDC=$(abspath $(or $(5),constraints/zap_engine.sdc)) ZAP_FLOW=$(abspath flow) \
	        $(ROUTER_RUN) flow/views.tcl > $(1)/views_$${run%:*}_$${run#*:}.log 2>&1 || { tail -5 $(1)/views_$${run%:*}_$${run#*:}.log; exit 1; }; \
	done
	python3 flow/check_notch.py flow/config.mk $(1)/zap_engine.gds $(1)/zap_engine.lef
	python3 flow/check_views.py ports $(1)
	python3 flow/check_views.py pins $(1) $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	ls -l $(1)
endef

views: $(FLOW_BUILD)/6_filled.gds
	$(call write_views,build/views,$(FLOW_BUILD)/6_filled.gds,$(ORFS_RESULTS)/6_final.odb,8.70)

views-b0: $(B0_BUILD)/6_filled.gds
	$(call write_views,build/views_b0,$(B0_BUILD)/6_filled.gds,$(B0_RESULTS)/6_final.odb,$(B0_PERIOD))

# VIEWS AGAINST SIGN-OFF
# Each Liberty model's port slack, in a wrapper, against the same ports timed flat on
# sign-off's own parasitics of that corner, each view's SPEF against sign-off's, and the
# netlist with each mode's SDC against sign-off's worst setup slack of that mode.
# Both read a whole sign-off run's folder, so they run after it.
define check_views
	@mkdir -p $(1)/check
	for corner in slow typ fast; do \
	    for side in flat model; do \
	        CORNER=$$corner SIDE=$$side CLK_PERIOD=$(3) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	            SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram VIEWS_DIR=$(1) ODB_FILE=$(2) SIGNOFF_OUT=$(abspath $(4)) \
	            $(ROUTER_RUN) flow/check_views.tcl > $(1)/check/$${corner}_$$side.log 2>&1 \
	            || { tail -5 $(1)/check/$${corner}_$$side.log; exit 1; }; \
	    done; \
	done
	python3 flow/check_views.py slack $(1) $(3)
	python3 flow/check_views.py spef $(1) $(4)
	for mode in func shift; do \
	    ZAP_MODE=$$mode PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	        VIEWS_DIR=$(1) SIGNOFF_OUT=$(abspath $(4)) CORNER=slow \
	        $(ROUTER_RUN) flow/check_view_sdc.tcl > $(1)/check/sdc_$$mode.log 2>&1 || { tail -5 $(1)/check/sdc_$$mode.log; exit 1; }; \
	done
	python3 flow/check_views.py sdc $(1) $(4) $(3)
endef

# FILL AGAINST SIGN-OFF
# Sign-off's slack at every endpoint that both timers report, in each mode, moved by what
# the fill, as grounded metal, changes in the flow's own slack there (make fill-timing).
fill-effect:
	python3 flow/fill_effect.py $(FLOW_BUILD)/fill_timing build/signoff_full
	python3 flow/fill_effect.py $(B0_BUILD)/fill_timing build/signoff_b0

# LAYER DENSITY
# The kit's density rules on each filled GDS, by sign-off's DRC with density on. They
# are written for a whole chip, so they stay out of the block's own configurations, and
# make signoff leaves them out.
density: $(FLOW_BUILD)/6_filled.gds $(B0_BUILD)/6_filled.gds
	signoff run signoff/zap_engine_density.toml --only drc -j 3 --out build/density_a0 > build/density_a0.log 2>&1 & \
	signoff run signoff/zap_engine_density.toml --only drc -j 3 --out build/density_b0 \
	    -D def=$(B0_BUILD)/6_final.def -D gds=$(B0_BUILD)/6_filled.gds > build/density_b0.log 2>&1 & \
	wait
	cat build/density_a0.log build/density_b0.log
	@# The TopMetal2 minimum fails by design, so only a run that ends without a verdict fails here.
	grep -q "^SIGNOFF [A-Z]* zap_engine_density" build/density_a0.log
	grep -q "^SIGNOFF [A-Z]* zap_engine_density" build/density_b0.log

# FLOW AGAINST SIGN-OFF
# The flow's own endpoint slack on its extraction, against sign-off's, on the 100 worst
# setup ends at the slow corner and hold ends at the fast one.
correlation:
	python3 flow/correlation.py $(FLOW_BUILD)/reports/6_final_8.70 build/signoff_full 8.70
	python3 flow/correlation.py $(B0_BUILD)/reports/6_final_$(B0_PERIOD) build/signoff_b0 $(B0_PERIOD)

views-check:
	$(call check_views,build/views,$(ORFS_RESULTS)/6_final.odb,8.70,build/signoff_full)

views-check-b0:
	$(call check_views,build/views_b0,$(B0_RESULTS)/6_final.odb,$(B0_PERIOD),build/signoff_b0)

# CLOCK INSERTION
# Least, mean and largest arrival of clk and hclk at the flops and the SRAMs, and the
# skew, from a whole sign-off run's database, libraries and SPEF at each corner. Its
# database was written by the open OpenROAD, which alone reads it.
SIGNOFF_OUT ?= build/signoff_full
PERIOD ?= 8.70
TIMING_SDC ?= constraints/zap_engine.sdc
SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
INSERTION_DIR = build/clock_insertion/$(notdir $(abspath $(SIGNOFF_OUT)))

clock-insertion:
	@mkdir -p $(INSERTION_DIR)
	rm -f $(INSERTION_DIR)/*.tsv $(INSERTION_DIR)/table.txt
	for corner in $(SIGNOFF_CORNERS); do \
	    SIGNOFF_OUT=$(abspath $(SIGNOFF_OUT)) CORNER=$$corner ZAP_SDC=$(abspath $(TIMING_SDC)) \
	        ZAP_MODE=func SIGNOFF_CLK_PERIOD=$(PERIOD) TABLE=$(INSERTION_DIR)/$$corner.tsv \
	        openroad -no_splash -no_init -threads 4 -exit flow/clock_insertion.tcl > $(INSERTION_DIR)/$$corner.log 2>&1 \
	        || { tail -5 $(INSERTION_DIR)/$$corner.log; exit 1; }; \
	done
	{ echo "Clock arrival in ns, $(abspath $(SIGNOFF_OUT)), func at $(PERIOD) ns"; \
	  printf "%-16s %-5s %-6s %5s %7s %7s %7s %7s\n" corner clock sinks count least mean largest skew; \
	  for corner in $(SIGNOFF_CORNERS); do \
	      awk -F'\t' '{ printf "%-16s %-5s %-6s %5d %7s %7s %7s %7s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8 }' $(INSERTION_DIR)/$$corner.tsv; \
	  done; } > $(INSERTION_DIR)/table.txt
	cat $(INSERTION_DIR)/table.txt

# B0 PROBE
# One gate of B0 restructured and one cell moved, judged by B0's frozen and
# equivalence checks (design review, finding 9).
eco-probe: $(B0_BUILD)/6_final.def
	ZAP_FLOW=$(abspath flow) B0_ODB=$(B0_RESULTS)/6_final.odb DEF_FILE=$(FLOW_BUILD)/b0_probe/6_final.def \
	    $(ROUTER_RUN) flow/eco_probe.tcl > $(FLOW_BUILD)/eco_probe.log 2>&1 || { tail -5 $(FLOW_BUILD)/eco_probe.log; exit 1; }
	grep "eco_probe:" $(FLOW_BUILD)/eco_probe.log
	signoff run $(SIGNOFF_B0_CONFIG) --only frozen,equiv -D b0_dir=$(FLOW_BUILD)/b0_probe -j $(SIGNOFF_CORES) --out build/signoff_b0_probe

# FULL SIGN-OFF
# Every stage from the RTL to the filled GDS of A0 and of the B0 ECO, the sign-off
# command on both side by side, and the project's own checks. It runs outside CI.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
# Two whole sign-off runs side by side: $(1) and $(3) the configurations, $(2) and $(4)
# their folders under build/. Both must end with exit 0.
define signoff_pair
	signoff run $(1) -j 8 --out build/$(2) $(SIGNOFF_FLAGS) > build/$(2).log 2>&1 & first=$$!; \
	signoff run $(3) -j 8 --out build/$(4) $(SIGNOFF_FLAGS) > build/$(4).log 2>&1 & second=$$!; \
	wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	cat build/$(2).log build/$(4).log; \
	test $$first_status = 0 && test $$second_status = 0
endef

signoff: model-test xreset bench final floorplan-check scan-flush eco spare-check fill views views-b0 fill-timing equiv-final
	$(call signoff_pair,$(SIGNOFF_CONFIG),signoff_full,$(SIGNOFF_B0_CONFIG),signoff_b0)
	$(MAKE) --no-print-directory views-check views-check-b0 correlation fill-effect eco-probe
	$(MAKE) --no-print-directory worst-paths SIGNOFF_OUT=build/signoff_full PERIOD=8.70
	$(MAKE) --no-print-directory worst-paths SIGNOFF_OUT=build/signoff_b0 PERIOD=$(B0_PERIOD)
	$(MAKE) --no-print-directory clock-insertion SIGNOFF_OUT=build/signoff_full PERIOD=8.70
	$(MAKE) --no-print-directory clock-insertion SIGNOFF_OUT=build/signoff_b0 PERIOD=$(B0_PERIOD)

# WORST PATHS
# The five worst setup paths at the slow corner and hold paths at the fast corner of a
# whole sign-off run, timed again on the run's own database, parasitics and libraries
# and held to its own slacks, as tables for its runs record.
SIGNOFF_OUT ?= build/signoff_full
PERIOD ?= 8.70
WORST_PATHS_DIR = build/worst_paths/$(notdir $(patsubst %/,%,$(SIGNOFF_OUT)))
TIMER_RUN := openroad -no_init -threads 4 -exit

worst-paths:
	@mkdir -p $(WORST_PATHS_DIR)
	rm -f $(WORST_PATHS_DIR)/*.rpt $(WORST_PATHS_DIR)/worst_paths.rst
	for pair in slow_1p08V_125C:max fast_1p32V_m40C:min; do \
	    corner=$${pair%:*}; \
	    SIGNOFF_OUT=$(abspath $(SIGNOFF_OUT)) CORNER=$$corner PATH_DELAY=$${pair#*:} ZAP_MODE=func SIGNOFF_CLK_PERIOD=$(PERIOD) \
	        ZAP_SDC=$(abspath $(TIMING_SDC)) REPORT=$(WORST_PATHS_DIR)/$$corner.rpt \
	        $(TIMER_RUN) flow/worst_paths.tcl > $(WORST_PATHS_DIR)/$$corner.log 2>&1 \
	        || { tail -5 $(WORST_PATHS_DIR)/$$corner.log; exit 1; }; \
	done
	python3 flow/worst_paths.py $(SIGNOFF_OUT) $(WORST_PATHS_DIR) --period $(PERIOD) --out $(WORST_PATHS_DIR)/worst_paths.rst
	@echo "worst-paths: $(WORST_PATHS_DIR)/worst_paths.rst"
