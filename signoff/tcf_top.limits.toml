# Top level limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[timing]
max_delay_ns = 6.25

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["ring_clk"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# ADC bus from the abutting analog section
[[timing.port]]
name = ["adc_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.2]

# readout stream to the serializer across the die
[[timing.port]]
name = ["rd_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# register ring
[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# every port in scan shift at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# test and status pins in functional and BIST modes
[[timing.port]]
name = ["*"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# Outline at the RTL freeze: 4,400 x 2,200 um, the lanes 870 x 1,680 um at
# 62% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 9680000
