# METAL-ONLY CHANGE
# The scratch design's route runs without timing: only the change's nets are routed,
# and sign-off times the spliced result.
ECO_ROUTE_ARGS := -no_timing

# The router's length bound on each net that the change lays anew.
ECO_ROUTE_HOOK := $(abspath tools/eco_route_limits.tcl)

# EQUIVALENCE OF THE REVISIONS
# The routed A1 or B1 netlist against the patched RTL, as equiv_job does for A0 and
# B0, with the hints of the patched RTL's own synthesis. With A0's hints the search
# paired no register and ended without an answer (runs record 040).
define sat_equiv_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top zap_engine $(addprefix --lib ,$(EQUIV_LIBS)) -I $(SAT_SRC)/rtl --remove-port scan_out \
	    -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(SAT_RTL_FILES) > $(1)/ref.log 2>&1
	python3 flow/drop_scan_out.py $(2) $(1)/in/net.v
	cp -r $(SAT_SRC)/synth/stages $(1)/in/stages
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
