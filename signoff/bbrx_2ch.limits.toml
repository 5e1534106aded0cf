# Changde-BBRX receive baseband: the specification's limits for the flat two-channel derivative
kind = "block"
kit = "ihp-sg13g2"
cells = 220000                 # ceiling: twice the planned 110,000 cells at CHANNELS = 2

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

[timing]
max_delay_ns = 6.25            # longest bound on a crossing or an asynchronous input: one core period

# Functional mode clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

# Scan shift mode clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.4]

# ADC sample ports, west edge
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20

# Combined-subcarrier streams to the demapper, east edge
[[timing.port]]
name = "dm_*"
modes = ["func"]
output_ns = [0.0, 2.2]
driver = "sg13g2_buf_2"
load_ff = 20

# Packet events to the MAC, east edge
[[timing.port]]
name = "mac_*"
modes = ["func"]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 20

# AHB-Lite slave on the fabric clock, south edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput: every symbol's 52 combined subcarriers within its 1,280-cycle slot
[[goal]]
figure = "bench_symbol_cycles"
max = 1280

# Outline from the derivative's first synthesis: 1.6:1, 62% starting utilization of its cells with scan flops
# and the eight macros (3167.04 x 1980.72 um); the die may not grow, nor shrink by more than half a percent
[[goal]]
figure = "die_area_um2"
min = 6241600
max = 6274000
