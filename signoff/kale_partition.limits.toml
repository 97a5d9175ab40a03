kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_256x32 = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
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

# outline at RTL freeze: 111.24 x 111.24 um, 52% utilization of cells and macros after placement
[[goal]]
figure = "die_area_um2"
max = 12374.4
