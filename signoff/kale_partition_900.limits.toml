kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power at 900 MHz: the 800 MHz figures scaled with the clock
[power]
macro_mw.fakeregfile_128x64 = 2.25
macro_mw.fakeram7_256x32 = 1.125

# 900 MHz grade
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_charge_rate"
min = 1.0

[[goal]]
figure = "bench_verdict_latency"
max = 7

# the 800 MHz grade's outline: the faster grade drops into the same chip floorplan
[[goal]]
figure = "die_area_um2"
max = 12374.4
