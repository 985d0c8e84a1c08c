include = ["signoff/zap_engine.limits.toml", "signoff/zap_engine.common.toml", "signoff/zap_engine.hresetn_sync.toml"]
design = "design.json"

# The kit's density rules on a filled GDS, run with --only drc for one revision at a
# time. They are written for a whole chip, and their TopMetal2 minimum falls on the
# SoC's layer, so they stay out of the block's own configurations.
[vars]
def = "build/flow/defs/6_final.def"
gds = "build/flow/6_filled.gds"

[files]
synth = "build/synth/zap_engine.v"
def = "$def"
gds = "$gds"

# The main configurations run the extra rules on the same GDS.
[decks]
density = true
extra_rules = false
