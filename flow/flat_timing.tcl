set mode $::env(MODE)
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

set figures [open $::env(FIGURES) w]

proc figure {text} {
  puts $text
  puts $::figures $text
  flush $::figures
}

foreach name {PARTITION_NETLIST PARTITION_SPEF TOP_NETLIST TOP_SPEF SDC} {
  if {![file readable $::env($name)]} {
    fail "$::env($name) is missing"
  }
}
if {$failures > 0} {
  exit 1
}

set corners {slow fast}
source $::env(FLOW_DIR)/technology.tcl
source $::env(FLOW_DIR)/libraries.tcl

# the partitions as their routed netlist
# The hierarchy is kept, since each partition's parasitics are read at its instance.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier kale_top
source $platform_dir/setRC.tcl

set partitions [lmap cell [get_cells -quiet -filter "is_hierarchical == 1 && ref_name =~ kale_partition*" *] {get_full_name $cell}]
if {[llength $partitions] != 8} {
  fail "[llength $partitions] instances of kale_partition in the top, not 8"
  exit 1
}

# extracted wires of the top and of each partition, at both corners
# They are read before the constraints, so that the port budgets count from the mean clock
# arrival on extracted wires, as at sign-off.
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -corner $corner -path $partition $::env(PARTITION_SPEF)
  }
}

# every driver with loads must have its wires, so that a SPEF of another netlist can't pass
# Unused macro outputs and adder carries drive no load and have none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_property [get_pins $name] net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] drivers with loads have no parasitics, such as [lindex $bare 0]"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# setup at the slow corner, hold at the fast one
set setup_wns [worst_slack -max -scene slow]
set setup_tns [total_negative_slack -max -scene slow]
set hold_wns [worst_slack -min -scene fast]
set hold_tns [total_negative_slack -min -scene fast]
figure [format "%s slow setup_wns_ps %.1f" $mode $setup_wns]
figure [format "%s slow setup_tns_ps %.1f" $mode $setup_tns]
figure [format "%s fast hold_wns_ps %.1f" $mode $hold_wns]
figure [format "%s fast hold_tns_ps %.1f" $mode $hold_tns]
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1

# register to register, ports aside
# The port budgets count from the register nearest the mean clock arrival. Flat, that mean takes in
# the partitions' own registers, which sit deeper in the tree than the top's port registers, so the
# port paths are held to a later reference than at the top's sign-off, which judges them. Here the
# paths between registers are judged, within and across the levels, and the port paths are only
# reported.
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
set setup_path [lindex [find_timing_paths -from $starts -to $ends -path_delay max -scenes slow -sort_by_slack] 0]
set hold_path [lindex [find_timing_paths -from $starts -to $ends -path_delay min -scenes fast -sort_by_slack] 0]
if {$setup_path eq "" || $hold_path eq ""} {
  fail "no timed path between registers"
  exit 1
}
set setup_registers [get_property $setup_path slack]
set hold_registers [get_property $hold_path slack]
figure [format "%s slow setup_registers_ps %.1f" $mode $setup_registers]
figure [format "%s fast hold_registers_ps %.1f" $mode $hold_registers]
if {$setup_registers < 0} {
  fail [format "%s slow setup_registers_ps %.1f is negative" $mode $setup_registers]
}
if {$hold_registers < 0} {
  fail [format "%s fast hold_registers_ps %.1f is negative" $mode $hold_registers]
}
report_checks -from $starts -to $ends -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -from $starts -to $ends -path_delay min -scenes fast -format full_clock_expanded -digits 1

# the admission loop: paths into the partitions' decision registers
if {$mode eq "func"} {
  set loop_ends [get_pins -quiet u_partition_*/u_loop.*/D]
  if {[llength $loop_ends] == 0} {
    fail "no decision registers match u_partition_*/u_loop.*/D"
    exit 1
  }
  set setup_path [lindex [find_timing_paths -to $loop_ends -path_delay max -scenes slow -sort_by_slack] 0]
  set hold_path [lindex [find_timing_paths -to $loop_ends -path_delay min -scenes fast -sort_by_slack] 0]
  if {$setup_path eq "" || $hold_path eq ""} {
    fail "the decision registers have no timed paths"
    exit 1
  }
  set loop_setup [get_property $setup_path slack]
  set loop_hold [get_property $hold_path slack]
  set count [llength $loop_ends]
  figure [format "%s slow loop_setup_ps %.1f over %d pins" $mode $loop_setup $count]
  figure [format "%s fast loop_hold_ps %.1f over %d pins" $mode $loop_hold $count]

  # the specification keeps 40 ps of the loop for the late change
  if {$loop_setup < 40} {
    fail [format "%s slow loop_setup_ps %.1f is below 40" $mode $loop_setup]
  }
  report_checks -to $loop_ends -path_delay max -scenes slow -format full_clock_expanded -digits 1
  report_checks -to $loop_ends -path_delay min -scenes fast -format full_clock_expanded -digits 1
}

# clk_core across both levels
foreach corner $corners {
  puts "corner $corner"
  report_clock_skew -setup -scenes $corner -clocks clk_core -digits 1
  report_clock_skew -hold -scenes $corner -clocks clk_core -digits 1
  report_clock_latency -scenes $corner -clocks clk_core -digits 1
}

# clock arrival at every register, the partitions' included
# An arrival is taken midway between early and late, as the port budgets take it. Macros and clock
# gates are left out.
set clock_pins {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if {![get_property [get_property $pin instance] is_macro]} {
    lappend clock_pins $pin
  }
}
foreach corner $corners {
  set arrivals {}
  set unclocked 0
  foreach pin $clock_pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2}]
    } else {
      incr unclocked
    }
  }
  if {$unclocked > 0 || [llength $arrivals] == 0} {
    fail "$unclocked of [llength $clock_pins] register clock pins have no rising arrival of clk_core at $corner"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  figure [format "%s clk_core %s arrival_min_ps %.1f max %.1f mean %.1f skew %.1f over %d registers" \
    $mode $corner $earliest $latest $mean [expr {$latest - $earliest}] [llength $arrivals]]
}

close $figures
if {$failures > 0} {
  puts "flat timing: $failures failures"
  exit 1
}
puts "flat timing: passed"
exit 0
