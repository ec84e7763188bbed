# Sunfish-TRK block: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # ceiling: twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% static drop a rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# correlator clock, 136 MHz; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.352
uncertainty_ns = [0.05, 0.221]

# register ring clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# every port: neighbour's driver and load
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sample input, 45% of the clk period
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_pct = [0.0, 45.0]

# measurement port, 65% in and out, against the processor's DMA across the die
[[timing.port]]
name = ["meas_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# register ring, 50% of the ring_clk period
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan ports outside shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift, 50% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# throughput: a channel closes in at most 96 cycles, from the workload's FIGURE loop_close_cycles
[[goal]]
figure = "bench_max_loop_close_cycles"
max = 96

# outline frozen with the RTL: 2:1, two rows of three tiles above the SRAM band
[[goal]]
figure = "die_area_um2"
max = 8955000
