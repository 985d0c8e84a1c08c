include = "signoff/zap_engine.limits.toml"
design = "design.json"

[files]
synth = "build/synth/zap_engine.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/zap_engine.sdc"]
vars = { SIGNOFF_CLK_PERIOD = "8.70", ZAP_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/zap_engine.sdc"]
vars = { SIGNOFF_CLK_PERIOD = "40.0", ZAP_MODE = "shift" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
