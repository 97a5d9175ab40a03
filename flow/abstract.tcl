source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT)/6_dplace.odb
source $platform_dir/setRC.tcl

# The timing view is written from constraints without a driving cell on the clock port, which
# would otherwise count into every arc. Until the routed partition exists, the view rests on
# placement estimates and ideal clocks.
set constraints [open $::env(SDC)]
set text {}
foreach line [split [read $constraints] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    append text $line "\n"
  }
}
close $constraints
set view_sdc $::env(OUT)/abstract.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file
read_sdc $view_sdc
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(OUT)/kale_partition.lef
write_timing_model -library_name kale_partition $::env(OUT)/kale_partition.lib
