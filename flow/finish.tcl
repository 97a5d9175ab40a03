set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
if {[info exists ::env(DEF)]} {
  source $::env(FLOW_DIR)/technology.tcl
  read_def $::env(DEF)
} else {
  read_db $::env(DB)
}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
source $platform_dir/setRC.tcl

# filler cells in every gap of the rows, in the threshold flavour of their neighbours
# Decap cells are left out, since those placed after routing can break spacing to the wires. A
# change in metal alone keeps the fill of its base layout.
if {![info exists ::env(KEEP_FILL)]} {
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
}
global_connect
check_placement

# final database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v

# timing on extracted wires, setup at the slow corner and hold at the fast one
# The timer sees the extraction only through a SPEF file, which each corner reads. The constraints
# are read again on it, so that the port budgets count from the register that sign-off chooses.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT)/final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(OUT)/final.spef
}
source $::env(FLOW_DIR)/constraints.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $corners {
  puts "corner $corner"
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
  report_clock_latency -corner $corner
}
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_check_types -violators

# the admission loop: paths into the decision registers of the partition
# At the top the partitions are timing views, and the loop is timed by the flat timing script.
if {$::env(LEVEL) eq "kale_partition"} {
  set loop_ends [get_pins -quiet {u_loop.*/D}]
  if {[llength $loop_ends] == 0} {
    error "no decision registers match u_loop.*"
  }
  report_checks -path_delay max -corner slow -to $loop_ends -format full -digits 1
  set loop_slack 1e9
  foreach pin $loop_ends {
    set loop_slack [expr {min($loop_slack, [get_property $pin slack_max])}]
  }
  puts [format "loop slack: %.1f ps over %d registers" $loop_slack [llength $loop_ends]]
}

# area and threshold flavours
report_design_area
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    dict incr counts $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavour count} $counts {
  puts [format "flavour %s: %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
