# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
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
# 10 ns clocks, scan_en itself as an input with the 5,000 ps budget of every port in this mode.

# port drive and load
# the hand-off timing views are written with timing_view set to 1, because a driving cell on the
# clock ports would be counted into every arc of the view
if {!([info exists ::timing_view] && $::timing_view)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
# flat timing sets port_reference to a command that keeps the partitions' registers out of the mean,
# so that the reference is the top's own register, as when the partitions are timing views
if {[info exists ::port_reference]} {
  set core_clock [{*}$::port_reference clk_core]
  set register_clock [{*}$::port_reference clk_reg]
} else {
  set core_clock [at_mean_arrival clk_core]
  set register_clock [at_mean_arrival clk_reg]
}

# core chains and core ports, clk_core
set core_inputs [get_ports {charge_* reclaim_* scan_en}]
set core_outputs [get_ports {verdict_* pool_*}]
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# scan_en also drives the clk_reg chain and clock gates, so it takes the same budget against clk_reg
set_input_delay {*}$register_clock -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$register_clock -min 0 -add_delay [get_ports scan_en]

# register chain and register port, clk_reg
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[33]}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_error scan_out[33]}]
set_input_delay {*}$register_clock -max 5000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 5000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# resets
# the functional core period in ps comes from the speed grade: 1250 at 800 MHz, 1111 at 900 MHz
set core_period $::env(CORE_PERIOD)
# rst_core_n asserts asynchronously and is released by its synchronizers. its wire to them is bounded
# to one core period of the functional mode, as the layout is the same in both modes.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n has no clock, so it has no hold check
set_false_path -hold -from [get_ports rst_core_n]
# rst_reg_n asserts asynchronously and is released by its synchronizer, bounded as rst_core_n
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_reg_n]
# rst_reg_n has no clock, so it has no hold check
set_false_path -hold -from [get_ports rst_reg_n]

# crossings between clk_core and clk_reg
# the clocks stay asynchronous in shift, and chains never cross between them. the functional crossing
# paths keep the bound of the functional mode, one core period of logic and wire. the bound starts at
# the registers, so that scan_en, which has a delay against each clock, is timed on the 10 ns clocks.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk_reg] -to [get_clocks clk_core]
# the same bound from the core side
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks clk_reg]
# the clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
