# clocks
# the core period in ps comes from the speed grade: 1250 at 800 MHz, 1111 at 900 MHz
set core_period $::env(CORE_PERIOD)
create_clock -name clk_core -period $core_period [get_ports clk_core]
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

# functional mode
# the layout flow sets scan_free to 1 and times scan_en as an input instead, so that the shift paths
# get hold repair too
if {!([info exists ::scan_free] && $::scan_free)} {
  # scan shift is off, so scan flops take D and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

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

# admission interface, clk_core
set_input_delay {*}$core_clock -max 810 [get_ports charge_*]
set_input_delay {*}$core_clock -min 0 [get_ports charge_*]
set_output_delay {*}$core_clock -max 810 [get_ports verdict_*]
set_output_delay {*}$core_clock -min 0 [get_ports verdict_*]

# reclaim interface, clk_core
set_input_delay {*}$core_clock -max 560 [get_ports reclaim_*]
set_input_delay {*}$core_clock -min 0 [get_ports reclaim_*]

# pool status, clk_core
set_output_delay {*}$core_clock -max 500 [get_ports pool_*]
set_output_delay {*}$core_clock -min 0 [get_ports pool_*]

# register port, clk_reg
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_error}]
set_input_delay {*}$register_clock -max 5000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 5000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# scan ports carry no data in this mode. they keep 40% of their clock's period each way, so that
# their paths stay timed with a hold check, and the partitions' budget of 55% leaves 15% for the
# top's wires. chain 33 is the register chain.
set core_scan_in {}
if {[info exists ::scan_free] && $::scan_free} {
  lappend core_scan_in [get_ports scan_en]
  # The layout flow alone: scan_en is held in this mode and switches on the 10 ns clocks of the
  # shift mode, whose timing judges its setup. Timed at 800 MHz it drove 2,349 loads across the
  # die, into both clocks' registers, and set the tree's repair chasing it.
  set_false_path -setup -from [get_ports scan_en]
}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set scan_outside [expr {0.40 * $core_period}]
set_input_delay {*}$core_clock -max $scan_outside $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_outside $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$register_clock -max 4000 [get_ports {scan_in[33]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$register_clock -max 4000 [get_ports {scan_out[33]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[33]}]

# resets
# rst_core_n asserts asynchronously and is released by its synchronizers. its wire to them is bounded
# to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n has no clock, so it has no hold check
set_false_path -hold -from [get_ports rst_core_n]
# rst_reg_n asserts asynchronously and is released by its synchronizer, bounded as rst_core_n
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_reg_n]
# rst_reg_n has no clock, so it has no hold check
set_false_path -hold -from [get_ports rst_reg_n]

# crossings between clk_core and clk_reg
# the register port crosses by synchronized request, busy and done levels, and the address, data and
# results that they qualify are held while those levels are seen. each crossing path is bounded to one
# core period of logic and wire, well inside the two synchronizer stages.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the same bound from the core side, for busy, done, pool_ready and the held results
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# the clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
