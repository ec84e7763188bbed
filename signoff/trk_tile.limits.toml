# Sunfish-TRK tile: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # ceiling: twice the planned 14,000 cells of one tile

[limits]
ir_drop_pct = 1.5              # the tile's share of the 3% static drop a rail

[routing]
top_layer = "Metal5"
top_supply_layer = "Metal5"

# correlator clock, 136 MHz; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.352
uncertainty_ns = [0.05, 0.221]

# scan shift, 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline frozen with the RTL: the tile at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 621500
