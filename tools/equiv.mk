# EQUIVALENCE OF THE ROUTED NETLISTS
# A0's and B0's final netlists against the RTL, set up as for the placed netlist.
define equiv_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top zap_engine $(addprefix --lib ,$(EQUIV_LIBS)) -I rtl --remove-port scan_out \
	    -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(RTL_FILES) > $(1)/ref.log 2>&1
	python3 -c '$(DROP_SCAN_OUT)' $(2) $(1)/in/net.v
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

.PHONY: equiv-final
equiv-final: build/flow/defs/6_final.def build/flow/b0/6_final.def
	$(call equiv_job,build/equiv_a0,$(ORFS_RESULTS)/6_final.v)
	$(call equiv_job,build/equiv_b0,$(B0_RESULTS)/6_final.v)
