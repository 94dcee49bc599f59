kind = "block"
kit = "ihp-sg13g2"

# twice the estimate of 17,000 cells
cells = 34000

[limits]
# half of the 3% per rail, the top takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# GOALS
# the outline that 52% starting utilization gives, fixed at RTL freeze (1012.8 x 967.7 um)
[[goal]]
figure = "die_area_um2"
max = 981000
