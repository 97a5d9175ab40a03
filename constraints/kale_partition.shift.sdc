# clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the ledger and table macros have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# shift mode
# scan_en is left free, so that shift, capture and the switch between them are all timed on the
# 10 ns clocks, scan_en itself as an input with the 5,500 ps outside share of every port in this mode.

# port drive and load
# the hand-off timing views are written with timing_view set to 1, because a driving cell on the
# clock port would be counted into every arc of the view
if {!([info exists ::timing_view] && $::timing_view)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# every port has a register at both ends, one in the partition and one at the top, so a path through
# a port has one period. the top takes 55% of it, for the south row's buses that run over the north
# row to the north strip, and the partition keeps 45% from pin to register. the top's scan pins take
# 5000 ps of the outside share, which leaves 500 ps for the top's wires to the partition.
set outside [expr {0.55 * 10000}]

# admission and pool interface, north edge
set north_inputs [get_ports {charge_* pool_threshold* pool_refill*}]
set north_outputs [get_ports {verdict_* pool_allowance* pool_repaid*}]
set_input_delay {*}$core_clock -max $outside $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max $outside $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# reclaim interface, south edge
set_input_delay {*}$core_clock -max $outside [get_ports reclaim_*]
set_input_delay {*}$core_clock -min 0 [get_ports reclaim_*]

# configuration, reset and scan, west edge
# rst_core_n is the top's synchronized core reset and is timed as a synchronous input
set west_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* rst_core_n scan_en scan_in*}]
set west_outputs [get_ports {cfg_done cfg_rdata* cfg_error init_done scan_out*}]
set_input_delay {*}$core_clock -max $outside $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max $outside $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs
