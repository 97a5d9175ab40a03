set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)

foreach name {NETLIST SPEF SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL: $::env($name) is missing"
    exit 1
  }
}

# one corner and one mode a session
# The port references are resolved for the corners loaded, and an input delay that has a reference
# pin can't be replaced by the next mode's.
set corners [list $corner]
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "FAIL: reading $::env(SDC): $message"
  exit 1
}

# figures that the hand-off file alone must give again
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
set figures [open $::env(FIGURES) w]
puts $figures [format "setup_wns_ps %.3f" $setup_wns]
puts $figures [format "hold_wns_ps %.3f" $hold_wns]
puts $figures [format "setup_tns_ps %.3f" $setup_tns]
close $figures

# The written file has no comments, so the reasons stay in the constraint file it names.
set written $::env(OUT).written
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written

set channel [open $::env(OUT) w]
puts $channel "# $level, $::env(REVISION), $mode mode, $corner corner"
puts $channel "# written by the standard timer from $::env(SDC) on the routed layout, with propagated clocks"
puts $channel "# and the port references resolved. The reasons for each exception are written in that file."
puts $channel ""
puts -nonewline $channel $text
close $channel
puts "wrote $::env(OUT)"
exit 0
