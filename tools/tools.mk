# SYNTHESIS
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# The stock flow runs on the router through OPENROAD_EXE, with the same Tcl.
ROUTER_EXE := $(shell command -v laypnr)
ROUTER_RUN = $(ROUTER_EXE) -no_init -threads $(FLOW_THREADS) -exit
export OPENROAD_EXE := $(ROUTER_EXE)

# CLOCK TREE
# The tree builder spends skew on data paths unless told otherwise. A limit of 0 asks for
# a balanced tree: 0.74 ns of skew at clk against 1.25 ns with a limit of 0.3 ns, whose
# lane gates' branches came out 0.8 ns late. A buffer distance (-distance_between_buffers
# 160) made the tree 29 to 38 levels deep, so none is given. The leaves keep the builder's
# own aim of 84 ps: with -max_slew 0.15, 703 clock pins came out over 150 ps at the
# typical corner.
export CTS_TOOL_ARGS = -max_skew 0
# The branches behind clock gates are built first (flow/cts_gated.tcl), balanced without
# regard to the data paths: 0.64 ns of skew against 0.72 ns when they spend skew on them.
export CTS_GATED_TOOL_ARGS = -no_timing

# ROUTED REPAIR
# The router's own repair on extracted wires, sourced by flow/route_eco.tcl.
export ROUTED_REPAIR_TCL := $(abspath tools/routed_repair.tcl)
# The lines of the B0 round's log that give its rounds' slack.
ECO_LOG_LINES := eco_b0:\|RCX-091[0-2]

# SIMULATION AND EQUIVALENCE
SIM_EXE := poppy
EQUIV_EXE := eqcheck

# EQUIVALENCE
# The netlist after global placement against the RTL, with scan_en held at 0 and the
# scan outputs taken off both, since the RTL ties them low until the chains are stitched.
EQUIV_DIR := build/equiv
comma := ,
EQUIV_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,512x32 64x64 256x48 256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

# The job for one netlist: $(1) is the folder, $(2) the netlist.
define equiv_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top zap_engine $(addprefix --lib ,$(EQUIV_LIBS)) -I rtl --remove-port scan_out \
	    -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(RTL_FILES) > $(1)/ref.log 2>&1
	python3 flow/drop_scan_out.py $(2) $(1)/in/net.v
	cp -r build/synth/stages $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: zap_engine"; \
	  echo "verilog_design2_top: zap_engine"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, hclk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: [in/stages]"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: 1800"; \
	  echo "log_file: equiv.log"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIV_EXE) --config job.yaml
endef

.PHONY: equiv equiv-final
equiv: build/flow/defs/3_3_place_gp.def
	$(call equiv_job,$(EQUIV_DIR),build/flow/defs/3_3_place_gp.v)

# The routed netlists of A0 and B0 against the RTL, in the same way.
equiv-final: build/flow/defs/6_final.def build/flow/b0/6_final.def
	$(call equiv_job,build/equiv_a0,$(ORFS_RESULTS)/6_final.v)
	$(call equiv_job,build/equiv_b0,$(B0_RESULTS)/6_final.v)
