# The including Makefile keeps its own default goal.
SCAN_OUTER_GOAL := $(.DEFAULT_GOAL)

# SCAN CHAIN FLUSH
# The placement recipe writes the netlist beside the DEF.
SCAN_NETLIST := $(FLOW_BUILD)/defs/3_3_place_gp.v
$(SCAN_NETLIST): $(FLOW_BUILD)/defs/3_3_place_gp.def ;

.PHONY: scan-flush
scan-flush: $(SCAN_NETLIST)
	bash tools/scan_flush.sh $(SCAN_NETLIST) $(FLOW_BUILD)/reports/scan_chains.txt build/scan

.DEFAULT_GOAL := $(SCAN_OUTER_GOAL)
