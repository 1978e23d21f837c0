# ODC overdrive frame compressor, 125 MHz speed grade: the specification's
# limits with the core clock at 8.0 ns and the AXI clock at half its rate
kind = "block"
kit = "ihp-sg13g2"

# ceiling on synthesized cells: twice the first plan of 31,000, with a size
# ratio of 1 so that the figure itself is the bar
cells = 62000

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# 2% per rail at 1.25 times the peak workload's power is 1.6% at that power
[limits]
ir_drop_pct = 1.6
size_ratio = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "aclk"
modes = ["func", "bist"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# scan shift: every port against the test clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# functional ports
[[timing.port]]
name = "pix_in_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pix_out_*"
modes = ["func", "bist"]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["mem_wr_*", "mem_rd_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func", "bist"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["tms", "tdi", "tdo", "scan_*"]
modes = ["func", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks and resets
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# sustained throughput and latency of the workload run
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 9

# the outline fixed at RTL freeze: a 2,759.04 x 1,844.64 um die (core
# 2,745.6 x 1,829.52 um, 1.50:1), 53% utilization with the routed cells
[[goal]]
figure = "die_area_um2"
min = 5089000
max = 5090000
