source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT)/6_dplace.odb
source $::env(FLOW_DIR)/constraints.tcl
source $platform_dir/setRC.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).layers.tcl

# a quarter of every layer is kept for detailed routing
set_global_routing_layer_adjustment M2-M7 0.25

# A route that still overflows is written with its report, so that the crowded places can be seen.
global_route -guide_file $::env(OUT)/7_groute.guide -congestion_report_file $::env(OUT)/7_groute_congestion.rpt \
  -congestion_iterations 50 -allow_congestion -verbose

# setup at the slow corner on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -format full -digits 1

write_db $::env(OUT)/7_groute.odb
