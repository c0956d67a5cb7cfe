# Ballina-MPC controller die: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling: twice the 32,000-cell estimate
cells = 64000

[limits]
# 2 % per rail at 1.25 times the peak workload's power, so 1.6 % at that power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# every crossing and asynchronous input is bounded by one core period
max_delay_ns = 8.333

# core clock, functional and memory BIST
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# ADC link, forwarded 50 MHz
[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# SPI host clock, 20 MHz
[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# command link, core clock divided by two, forwarded at cmd_clk
[[timing.clock]]
name = "cmd_*"
modes = ["func", "bist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

# scan shift and capture, 25 MHz on the clk pad
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# ADC link inputs against adc_clk at the pin
[[timing.port]]
name = "adc_data*"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "adc_frame"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]

# command link outputs against the forwarded cmd_clk
[[timing.port]]
name = "cmd_data*"
modes = ["func", "bist"]
output_ns = [0.0, 7.0]
load_ff = 5000

[[timing.port]]
name = "cmd_frame"
modes = ["func", "bist"]
output_ns = [0.0, 7.0]
load_ff = 5000

# SPI against spi_sclk
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 20.0]
load_ff = 5000

# tester timing in scan shift and capture
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 5000

# board load on every output
[[timing.port]]
name = "*"
load_ff = 5000

# update latency, frame complete to the last command queued, worst over all runs
[[goal]]
figure = "bench_max_update_cycles"
max = 899

# outline at 52% utilization of the L-shaped core, from the frozen netlist:
# a 2,019 um core bounding square and a 2,779 um die (7.72 mm2)
[[goal]]
figure = "die_area_um2"
min = 7650000
max = 7800000
