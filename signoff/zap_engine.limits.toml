kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# PES INTAKE
[[timing.port]]
name = ["pes0_*", "pes1_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# CORRECTION LOOKUP
[[timing.port]]
name = ["cor_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.3]

# FORMATTER STREAM
[[timing.port]]
name = ["fmt_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.2]

# AHB-LITE
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata", "irq"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# SCAN
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
optional = true

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_update_cycles"
max = 2048

[[goal]]
figure = "bench_land_cycles"
max = 7486

[[goal]]
figure = "bench_lookup_cycles"
max = 4

# OUTLINE
# Frozen at the RTL freeze: the bounding box of the L, 2,426.88 by 1,617.84 um.
[[goal]]
figure = "die_area_um2"
max = 3926304
