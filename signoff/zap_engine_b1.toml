include = ["signoff/zap_engine.limits.toml", "signoff/zap_engine.common.toml"]
design = "build/sat/design.json"

# B1 is the saturation interrupt made in the metal and via layers on the routed B0
# database, with the copy of the RTL that the change's patch gives.
[files]
synth = "build/sat/synth/zap_engine.v"
def = "build/flow/b1/6_final.def"
gds = "build/flow/b1/6_filled.gds"

# FROZEN
# The base layers and the grid's layers are B0's. The spare flops that the change uses
# become sinks of the clock tree, whose cells, places and other sinks stay as they are.
[frozen]
start = "build/flow/b0/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
except = ["spare_75_sdfrbpq_1_0", "spare_77_sdfrbpq_1_0", "spare_22_sdfrbpq_1_0", "spare_15_sdfrbpq_1_0",
          "spare_04_sdfrbpq_1_0", "spare_14_sdfrbpq_1_0"]
reason = "B1 is a metal-only change on B0's routed database: the six spare flops of the change join leaves of the clk tree, and nothing else of the base layers, the grid, the ports, pins and outline or the tree may differ"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/zap_engine_revision_1.sdc"]
vars = { SIGNOFF_CLK_PERIOD = "8.33", ZAP_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/zap_engine_revision_1.sdc"]
vars = { SIGNOFF_CLK_PERIOD = "40.0", ZAP_MODE = "shift" }

# HRESETN ON HCLK
# The AHB slave and the bridge take hresetn without a synchronizer, so its release is
# an AHB-Lite input of hclk, with the specification's AHB-Lite input budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 4.5]

# TARGETS
[[goal]]
figure = "period_ns"
max = 8.33

# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# POWER
[power]
workload = "+test=workload +period_ns=8.33"
