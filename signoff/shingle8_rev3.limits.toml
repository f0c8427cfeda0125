kind = "block"
kit = "ihp-sg13g2"
# the eight-group die's revision 3, ten SRAMs: twice the derivative's
# planned size of about 17,000 cells at GROUPS = 8, against a run-away netlist
cells = 34000

# 2% (24 mV) at 1.25 times the workload power is 1.6% at the workload power
[limits]
ir_drop_pct = 1.6

[decks]
density = true

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# crossings and asynchronous inputs within one core clock period
[timing]
max_delay_ns = 8.695

# functional and BIST clocks, setup uncertainty 3% of each period
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "ev_clk"
modes = ["func", "bist"]
period_ns = 17.391
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name = "out_div_clk"
modes = ["func", "bist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name = "out_clk"
modes = ["func", "bist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name = "spi_clk"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift, capture and the scan enable change at 25 MHz from the clk pad
[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture", "scan_enable"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "out_div_clk"
modes = ["shift", "capture", "scan_enable"]
period_ns = 80.0
uncertainty_ns = [0.05, 2.4]
optional = true

[[timing.clock]]
name = "out_clk"
modes = ["shift", "capture", "scan_enable"]
period_ns = 80.0
uncertainty_ns = [0.05, 2.4]
optional = true

[[timing.clock]]
name = "*"
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# event bus, west
[[timing.port]]
name = "ev_*"
modes = ["func", "bist"]
input_ns = [2.0, 7.8]
driver = "sg13g2_buf_4"

# output bus and shot pins, east, against the forwarded out_clk
[[timing.port]]
name = "out_*"
modes = ["func", "bist"]
output_ns = [0.0, 7.0]
load_ff = 10000

[[timing.port]]
name = "shot_start"
modes = ["func", "bist"]
output_ns = [0.0, 7.0]
load_ff = 10000

[[timing.port]]
name = "laser_trig"
modes = ["func", "bist"]
output_ns = [0.0, 7.0]
load_ff = 10000

# SPI, north
[[timing.port]]
name = "spi_*"
modes = ["func", "bist"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# test modes: the tightest functional shares of the period
[[timing.port]]
name = "*"
modes = ["shift", "capture", "scan_enable"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# throughput and fuse pass from the workload bench
[[goal]]
figure = "bench_event_rate_meps"
min = 115.0

[[goal]]
figure = "bench_max_fuse_cycles"
max = 522

# the derivative's outline, fixed at its first floorplan: die 2592 x 2888 um,
# its height set by the 28 west pads and its width by a core of 1871.04 x
# 1701.00 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 7485696

# the revision recovers idle power and must not draw more than release 2.0
# at the workload: a fuse pass while a frame streams out
[[goal]]
figure = "power_mw"
max = 101.7
