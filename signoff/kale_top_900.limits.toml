kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# 900 MHz grade; crossing and reset bounds stay within one core period
[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# port budgets as at 800 MHz: the outside delay is the neighbours' wires across the packet buffer
# in the same chip floorplan, which the faster clock does not shorten
[[timing.port]]
name = "charge_*"
modes = ["func"]
input_ns = [0.0, 0.810]

[[timing.port]]
name = "verdict_*"
modes = ["func"]
output_ns = [0.0, 0.810]

[[timing.port]]
name = "reclaim_*"
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = "pool_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[goal]]
figure = "bench_charge_rate"
min = 1.0

[[goal]]
figure = "bench_verdict_latency"
max = 7

# the 800 MHz grade's outline: two rows of four partitions, gaps at most 12 um
[[goal]]
figure = "die_area_um2"
max = 125212.2
