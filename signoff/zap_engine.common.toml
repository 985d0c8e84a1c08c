# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, so only htrans[1] decides whether a transfer is selected"


# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_clk.stage1", "u_reset_clk.stage2"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-stage reset synchronizer of the clk domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in test mode both reset synchronizers are bypassed, and the reset ports are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_bridge.ack"]
reason = "the request and acknowledge of the bridge's four-phase handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_clk.stage2", "u_regs.irq_level"]
reason = "the reset state of the clk domain as the AHB slave sees it, and the interrupt level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.addr_hold", "u_bridge.write_hold", "u_bridge.wdata_hold"]
to = ["u_bridge.acc_addr", "u_bridge.acc_write", "u_bridge.acc_wdata"]
reason = "loaded in hclk before the request rises and held until the acknowledge is seen; the clk side takes them only once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata_hold"]
to = ["u_ahb.hrdata"]
reason = "loaded in clk before the acknowledge rises and held until the next request; the hclk side takes it only once it sees the synchronized acknowledge"
