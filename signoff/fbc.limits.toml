# Antares-FBC limits
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Crossing and asynchronous input bound, one core period
max_delay_ns = 7.2727

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Core clock, 137.5 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.2182]

# Fabric clock, 50 MHz, asynchronous to the core
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Converter ports, west edge
[[timing.port]]
name = ["cnv_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Repeater-core ports, east edge
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20.0

# AHB-Lite slave and its reset, north edge
[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Clocks, resets and test ports
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# One sample per 64-cycle slot
[[goal]]
figure = "bench_slot_cycles"
max = 64

# Receive path port to port
[[goal]]
figure = "bench_rx_latency_cycles"
max = 3

# Frozen outline: die 1038.46 x 1557.69 um, 3:2 with west and east long, at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 1617500
max = 1617700
