# The session loads its own corner alone: with several corners loaded, the fast view would take the
# slow corner's clock to output and hide hold misses at the top.
set corner $::env(CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT)/final.odb
source $platform_dir/setRC.tcl

# The view is written from the constraints' view variant, which leaves the driving cell off the clock
# port so that it does not count into every arc, and with the routed tree's latency in its arcs.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)

# extracted wires, which the timer reads from a SPEF file
set views $::env(OUT)/views
file mkdir $views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/$::env(LEVEL)_$corner.spef
read_spef $views/$::env(LEVEL)_$corner.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}
write_timing_model -library_name $::env(LEVEL)_$corner $views/$::env(LEVEL)_$corner.lib
