include = ["signoff/zap_engine.limits.toml", "signoff/zap_engine.common.toml", "signoff/zap_engine.hresetn_sync.toml"]
design = "design.json"

[files]
synth = "build/synth/zap_engine.v"
def = "build/flow/defs/6_final.def"
gds = "build/flow/6_filled.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/zap_engine.sdc"]
vars = { SIGNOFF_CLK_PERIOD = "8.70", ZAP_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/zap_engine.sdc"]
vars = { SIGNOFF_CLK_PERIOD = "40.0", ZAP_MODE = "shift" }

# POWER
# The workload run gives the activity, with the main clock at this revision's period.
[power]
workload = "test=workload"
