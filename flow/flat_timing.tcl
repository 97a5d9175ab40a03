set mode $::env(MODE)
set corner $::env(CORNER)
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
if {$corner ni {slow fast}} {
  fail "corner $corner is neither slow nor fast"
}
if {$failures > 0} {
  exit 1
}

# one corner a session, as at sign-off, so that each corner has its own reference register
# Setup is judged at the slow corner and hold at the fast one.
set corners [list $corner]
set check [dict get {slow setup fast hold} $corner]
set path_delay [dict get {slow max fast min} $corner]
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

# extracted wires of the top and of each partition
# They are read before the constraints, so that the port budgets count from clock arrivals on
# extracted wires, as at sign-off.
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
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

# port budgets against the top's own registers
# Sign-off times the top with each partition as its timing view, so the register nearest the mean
# clock arrival is one of the top's. Flat, the partitions' registers would join that mean and move
# the reference into a partition, about 30 ps later. The constraints call this proc in place of
# at_mean_arrival when port_reference names it. It ranks the arrivals that the sign-off command's SDC procedures
# measures, with the partitions' registers left out.
proc top_mean_arrival {clock} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    error "the sign-off command's SDC procedures have no ::clock_arrival::sinks to measure clock arrivals with"
  }
  set sinks [::clock_arrival::sinks $clock]
  if {[dict size $sinks] != 1} {
    error "$clock has arrivals at [dict size $sinks] corners, not one"
  }
  set top {}
  dict for {pin arrival} [lindex $sinks 1] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] ni $::partitions} {
      dict set top $name [list $pin $arrival]
    }
  }
  if {[dict size $top] == 0} {
    error "no register of the top has an arrival of $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap {name entry} $top {lindex $entry 1}]] / [dict size $top]}]
  set ranked [lsort -real -index 0 [lsort -index 1 [lmap {name entry} $top {
    list [expr {abs([lindex $entry 1] - $mean)}] $name {*}$entry
  }]]]
  lassign [lindex $ranked 0] gap name pin arrival
  incr ::port_references
  figure [format "%s %s port_reference %s %s arrival_ps %.1f top_mean_ps %.1f over %d registers" \
    $::mode $::corner $clock $name $arrival $mean [dict size $top]]
  return [list -clock $clock -reference_pin $pin]
}

set ::clock_tree_built 1
set ::port_reference top_mean_arrival
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "reading $::env(SDC): $message"
  exit 1
}
if {![info exists ::port_references]} {
  fail "$::env(SDC) does not take its port reference from port_reference"
  exit 1
}

set wns [worst_slack -$path_delay]
set tns [total_negative_slack -$path_delay]
figure [format "%s %s %s_wns_ps %.1f" $mode $corner $check $wns]
figure [format "%s %s %s_tns_ps %.1f" $mode $corner $check $tns]
report_checks -path_delay $path_delay -format full_clock_expanded -digits 1

# register to register, within and across the levels
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
set path [lindex [find_timing_paths -from $starts -to $ends -path_delay $path_delay -sort_by_slack] 0]
if {$path eq ""} {
  fail "no timed path between registers"
  exit 1
}
set slack [get_property $path slack]
figure [format "%s %s %s_registers_ps %.1f" $mode $corner $check $slack]
if {$slack < 0} {
  fail [format "%s %s %s_registers_ps %.1f is negative" $mode $corner $check $slack]
}
report_checks -from $starts -to $ends -path_delay $path_delay -format full_clock_expanded -digits 1

# the admission loop: paths into the partitions' decision registers
if {$mode eq "func"} {
  set loop_ends [get_pins -quiet u_partition_*/u_loop.*/D]
  if {[llength $loop_ends] == 0} {
    fail "no decision registers match u_partition_*/u_loop.*/D"
    exit 1
  }
  set path [lindex [find_timing_paths -to $loop_ends -path_delay $path_delay -sort_by_slack] 0]
  if {$path eq ""} {
    fail "the decision registers have no timed paths"
    exit 1
  }
  set slack [get_property $path slack]
  figure [format "%s %s loop_%s_ps %.1f over %d pins" $mode $corner $check $slack [llength $loop_ends]]

  # The base revision keeps 40 ps of the loop for the late change, which may then use it all.
  set loop_margin [expr {[info exists ::env(LOOP_MARGIN)] ? $::env(LOOP_MARGIN) : 40}]
  if {$check eq "setup" && $slack < $loop_margin} {
    fail [format "%s %s loop_setup_ps %.1f is below %s" $mode $corner $slack $loop_margin]
  }
  report_checks -to $loop_ends -path_delay $path_delay -format full_clock_expanded -digits 1
}

# port paths, against the top's reference registers
# The clock ports start no data path and are left out.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set worst ""
foreach path [concat \
  [lrange [find_timing_paths -from $inputs -path_delay $path_delay -sort_by_slack] 0 0] \
  [lrange [find_timing_paths -to $outputs -path_delay $path_delay -sort_by_slack] 0 0]] {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
if {$worst eq ""} {
  fail "no timed path from an input or to an output"
  exit 1
}
set slack [get_property $worst slack]
set port [get_full_name [get_property $worst startpoint]]
if {[llength [get_ports -quiet $port]] == 0} {
  set port [get_full_name [get_property $worst endpoint]]
}
figure [format "%s %s %s_ports_ps %.1f at %s" $mode $corner $check $slack $port]
if {$slack < 0} {
  fail [format "%s %s %s_ports_ps %.1f is negative at %s" $mode $corner $check $slack $port]
}
report_checks -from $inputs -path_delay $path_delay -format full_clock_expanded -digits 1
report_checks -to $outputs -path_delay $path_delay -format full_clock_expanded -digits 1

# clk_core across both levels
report_clock_skew -$check -clocks clk_core -digits 1
report_clock_latency -clocks clk_core -digits 1

# clock arrival at every register, the partitions' included
# An arrival is taken midway between early and late, as the port budgets take it. Macros and clock
# gates are left out.
set arrivals {}
set unclocked 0
set clock_pins {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if {![get_property [get_property $pin instance] is_macro]} {
    lappend clock_pins $pin
  }
}
foreach pin $clock_pins {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend arrivals [expr {($early + $late) / 2}]
  } else {
    incr unclocked
  }
}
if {$unclocked > 0 || [llength $arrivals] == 0} {
  fail "$unclocked of [llength $clock_pins] register clock pins have no rising arrival of clk_core at $corner"
} else {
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
