kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "lane_clk_*"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "lane_data_*"
modes = ["func"]
input_ns = [2.2, 6.133]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["func"]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "sec_lock*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

[[timing.port]]
name = "*_clk*"
driver = "sg13g2_buf_4"

[[goal]]
figure = "bench_pixels_per_cycle"
min = 8.0

# Outline fixed at RTL freeze: 5,027.04 x 2,298.24 um die (2.19:1) at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 11553343
max = 11553346
