# Top-level limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the 11,000-cell estimate of the top's own logic
cells = 22000

# Static drop share of the 3% per rail, the partitions taking the other 2%
[limits]
ir_drop_pct = 1.0

# Signals up to TopMetal1, power on TopMetal2
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.62
uncertainty_ns = [0.05, 0.26]

# APB clock, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Chunk stream and chunk requests, west edge
[[timing.port]]
name = ["chunk_*", "creq_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Pulse stream, east edge
[[timing.port]]
name = ["pulse_*"]
modes = ["func"]
input_ns = [0.0, 3.45]
output_ns = [0.0, 3.45]

# APB, north edge, against pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drive and load at every port in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained workload, slowest partition: one well-frame per three cycles
[[goal]]
figure = "bench_sustained_cycles_per_kframe"
max = 3000

# Die at 1.5 : 1 around the partition array and the band, 3,158.40 x 2,105.46 um
[[goal]]
figure = "die_area_um2"
max = 6650000
