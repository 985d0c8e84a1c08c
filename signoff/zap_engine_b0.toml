include = ["signoff/zap_engine.limits.toml", "signoff/zap_engine.common.toml", "signoff/zap_engine.hresetn_sync.toml"]
design = "design.json"

# The B0 database is one timing ECO round on the routed A0 database, with the netlist
# of A0 as the frozen one.
# The probe of design review finding 9 gives another folder with -D b0_dir=.
[vars]
b0_dir = "build/flow/b0"

[files]
synth = "build/synth/zap_engine.v"
def = "$b0_dir/6_final.def"
gds = "$b0_dir/6_filled.gds"

# FROZEN
# Logic is held by equivalence to the frozen netlist, since restructuring is allowed.
# SRAM placement and the grid are held by flow/check_frozen.py.
[frozen]
start = "build/flow/defs/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "B0 is a timing ECO on the routed A0 database, whose ports, pins, pin order, outline and clock tree stay frozen"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/zap_engine.sdc"]
vars = { SIGNOFF_CLK_PERIOD = "8.33", ZAP_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/zap_engine.sdc"]
vars = { SIGNOFF_CLK_PERIOD = "40.0", ZAP_MODE = "shift" }

# TARGETS
[[goal]]
figure = "period_ns"
max = 8.33

# The ECO may add or resize at most 4% of A0's standard cells (fill aside), which are
# B0's placed cells less those the round added, with those it removed, and less the
# 1,020 spare cells and 425 ties, which are no part of the logic (specification, section
# Spare cells).
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_resized) / (placed_cells - cells_added + cells_removed - 1445)"
max = 0.04

# POWER
# The workload run gives the activity, with the main clock at this revision's period.
[power]
workload = "+test=workload +period_ns=8.33"
