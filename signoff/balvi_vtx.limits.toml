# Balvi-VTX sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 105,000 cells
cells = 210000

[timing]
# Crossings and asynchronous inputs, one core period
max_delay_ns = 6.652
# Data transition; clock paths are held to 0.5 ns in the SDC
max_slew_ns = 0.8

# Core clock, 4.81 Gb/s divided by 32
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.652
uncertainty_ns = [0.05, 0.2]

# AHB-Lite fabric clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.2]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Track input from the fitter
[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 10

# Candidates to the decision block across the die
[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# AHB-Lite register port
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 10

# AHB-Lite reset, released on hclk like the bus
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chains at the tester
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10

# Every other port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5, grid up to TopMetal1, TopMetal2 left to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Sustained 32-track events at a 1 MHz accept rate
[[goal]]
figure = "bench_event_cycles"
max = 150

# Last pair at the lanes to first candidate out
[[goal]]
figure = "bench_latency_cycles"
max = 40

# Outline at RTL freeze: 62% starting utilization of the frozen synthesis on the L of a 1.5:1 box,
# 3345.60 x 2230.40 um
[[goal]]
figure = "die_area_um2"
max = 7462100

# Power of the sustained workload (24 back-to-back 32-track events) at the typical corner,
# 7% under the 354.0 mW of the ungated pipelines
[[goal]]
figure = "power_mw"
max = 330

# A filled block: the kit's density rules on the block's own GDS fill
[decks]
density = true
