set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT)/8_groute.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
source $::env(FLOW_DIR)/$::env(LEVEL).layers.tcl

# detailed routing on the global routes
# A route that has not closed after 40 minutes is written with its violations, for the sign-off's
# routing check to count.
detailed_route -output_drc $::env(OUT)/9_route_drc.rpt -verbose 1 -droute_time_limit 2400

check_antennas

write_db $::env(OUT)/9_route.odb
write_def $::env(OUT)/9_route.def
