# synthesis of the late change only
# The patch goes into a routed partition with every other cell frozen, and the 300-cell limit
# leaves almost no room for repair buffers. Its logic is therefore built for a 1 ns clock, which
# makes the hold-off compares parallel where the 1.25 ns clock leaves them as carry chains.
source constraints/kale_partition.func.sdc
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
