source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT)/6_dplace.odb
source $platform_dir/setRC.tcl

# The timing view is written in a session of its own corner, here the slow one that the libraries
# hold, and from the constraints' view variant, which leaves the driving cell off the clock port so
# that it does not count into every arc. Until the routed partition exists, the view rests on
# placement estimates and ideal clocks.
set corner slow
set ::timing_view 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set views $::env(OUT)/views
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/kale_partition.lef
write_timing_model -library_name kale_partition $views/kale_partition_$corner.lib
