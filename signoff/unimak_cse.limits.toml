kind = "block"
kit = "ihp-sg13g2"
cells = 66000  # ceiling: twice the planned 33,000 placed cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0  # bound on clock-domain crossings and asynchronous inputs

# CLOCKS
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["ink_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# DRIVE AND LOAD, EVERY MODE
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_mpixels_per_s"
min = 108.0

[[goal]]
figure = "bench_klines_per_s"
min = 45.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 16

# OUTLINE
# Die at 56% utilization with spares, from the standard-cell and macro area placed at RTL freeze
# (core 2081.1 x 1300.7 um at 1.6:1, plus the 7.7 um die edge)
[[goal]]
figure = "die_area_um2"
max = 2760000

# POWER
# Power and IR drop are judged while pixels stream at one per cycle, from the workload's first accepted pixel to its
# last ink, because the table load ahead of them fills most of the run
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# Streaming power at most 50 mW, from 83.29 mW at release 1.0.1: node bank reads that repeat the bank's last word are
# skipped (about 80% of workload pixels, 39.5 to about 8 mW), and the clock tree is built without dummy loads to a leaf
# slew taken from its setup margin (13.8 to 7 or 8 mW)
[[goal]]
figure = "power_mw"
max = 50.0
