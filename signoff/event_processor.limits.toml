# Event processor sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling, twice the 110,000-cell estimate
cells = 220000

# Static IR drop: the block's share of the 3% from the chip's pads, the chip keeping 1%
[limits]
ir_drop_pct = 2

# Signals on Metal1 to Metal5, grid up to TopMetal1, TopMetal2 left to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks, 3% setup uncertainty and 50 ps hold
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.771
uncertainty_ns = [0.05, 0.264]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ADC side, adjacent neighbour
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

# Link side
[[timing.port]]
name = "link_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "link_out_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 20

# Other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 20

# Tester budget in scan shift, a quarter of the period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Sustained spectrum-mode workload at one apex per eight samples
[[goal]]
figure = "bench_apexes_per_sample"
min = 0.125

[[goal]]
figure = "bench_queue_overflows"
max = 0

[[goal]]
figure = "bench_dropped_apexes"
max = 0

# Outline at RTL freeze: 4:1 die at 56% of the core area less the macros
[[goal]]
figure = "die_area_um2"
max = 6410000
