source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT)/5_stitch.odb
source $::env(FLOW_DIR)/constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
source $::env(FLOW_DIR)/$::env(LEVEL).layers.tcl

# legal placement
detailed_placement

# repair at the slow corner
# The margin keeps room for the wires of routing and for the late change inside the loop.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 40
detailed_placement
optimize_mirroring
check_placement -verbose

# setup at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1

# the admission loop: paths into the decision registers of the partition
if {$::env(LEVEL) eq "kale_partition"} {
  set loop_pattern {u_loop.*}
  set loop_ends [get_pins -quiet "$loop_pattern/D"]
  if {[llength $loop_ends] == 0} {
    error "no decision registers match $loop_pattern"
  }
  report_checks -path_delay max -to $loop_ends -format full -digits 1
  set loop_slack 1e9
  foreach pin $loop_ends {
    set loop_slack [expr {min($loop_slack, [get_property $pin slack_max])}]
  }
  puts [format "loop slack: %.1f ps over %d registers" $loop_slack [llength $loop_ends]]
}

write_db $::env(OUT)/6_dplace.odb
write_def $::env(OUT)/6_dplace.def
write_verilog $::env(OUT)/6_dplace.v
