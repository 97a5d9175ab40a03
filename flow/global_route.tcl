set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT)/7_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
source $::env(FLOW_DIR)/$::env(LEVEL).layers.tcl

# a quarter of every layer is kept for detailed routing
set_global_routing_layer_adjustment M2-M7 0.25

# A route that still overflows is written with its report, so that the crowded places can be seen.
global_route -guide_file $::env(OUT)/8_groute.guide -congestion_report_file $::env(OUT)/8_groute_congestion.rpt \
  -congestion_iterations 50 -allow_congestion -verbose

# repair on the routes
# Setup keeps the 40 ps margin of the earlier stages. Hold takes the delay cells as in the clock tree
# stage, since the routed clock branches behind the clock gates spread wider than their estimates,
# and keeps 10 ps in the partition, because extraction found input paths 2 ps short of a 5 ps
# margin. A delay cell that drives several loads can break the slew limit, so the slew repair
# follows it, and hold is repaired once more behind the cells that it resized.
# The constraints are read again on the routes, so that the port budgets count from the register
# nearest the mean arrival on these wires. Chosen on the clock tree stage's estimates, that register
# moved the top's admission inputs by several ps at FF, and 10 ps of margin on top of that left them
# 11 to 22 ps of hold slack at FF that cost twice as much setup at SS, where 1.111 ns leaves them
# 271 ps. The top keeps 5 ps.
# In the partition only ends that miss the margin get cells. Without -hold_missed_only each call
# also padded ends that already met it, and at 900 MHz the two calls put 624 delay cells where 71
# serve, three of them on the loop's allowance[5]. The top keeps that padding, since without it an
# input port of the top missed setup by 14.7 ps at 800 MHz. The slew repair runs again behind the
# last hold cells, one of which drove three ledger address pins at 350 ps against the 320 ps limit.
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/constraints.tcl
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin 40
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
set hold_margin [expr {$::env(LEVEL) eq "kale_top" ? 5 : 10}]
set hold_options [expr {$::env(LEVEL) eq "kale_top" ? {} : {-hold_missed_only}}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options -max_buffer_percent 40
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin {*}$hold_options -max_buffer_percent 40
set_dont_use $delay_cells
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(OUT)/8_groute_congestion_repaired.rpt
write_guides $::env(OUT)/8_groute.guide

# antennas
# The kit's technology LEF has no antenna rules, so the check finds nothing to repair.
check_antennas

# timing on the routes, setup at the slow corner and hold at the fast one
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $corners {
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
}
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

write_db $::env(OUT)/8_groute.odb
write_def $::env(OUT)/8_groute.def
