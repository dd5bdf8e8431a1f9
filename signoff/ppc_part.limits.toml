# Partition limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the 17,000-cell estimate
cells = 34000

# Static drop share of the 3% per rail, the top taking the other 1%
[limits]
ir_drop_pct = 2.0

# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.62
uncertainty_ns = [0.05, 0.26]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Outline at 56% starting utilization, 1,512.96 x 865.62 um
[[goal]]
figure = "die_area_um2"
max = 1310000
