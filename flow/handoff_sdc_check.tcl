set level $::env(LEVEL)
set sdc $::env(HANDOFF_SDC)
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

foreach name {NETLIST SPEF HANDOFF_SDC FIGURES} {
  if {![file readable $::env($name)]} {
    fail "$::env($name) is missing"
  }
}
if {$failures > 0} {
  exit 1
}

# figures of the session that wrote the file
set expected {}
set channel [open $::env(FIGURES)]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\w+) (-?[0-9]+\.[0-9]+)$} $line -> key value]} {
    fail "unparsed line in $::env(FIGURES): $line"
    continue
  }
  dict set expected $key $value
}
close $channel
foreach key {setup_wns_ps hold_wns_ps setup_tns_ps} {
  if {![dict exists $expected $key]} {
    fail "$::env(FIGURES) has no $key"
  }
}

# the file must stand alone
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^.*\msource\M.*$} $text line]} {
  fail "$sdc reads another file: $line"
}
if {[regexp -line {^.*(\mat_mean_arrival\M|::env\().*$} $text line]} {
  fail "$sdc depends on the session: $line"
}
if {$failures > 0} {
  exit 1
}

set corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

if {[catch {read_sdc $sdc} message]} {
  fail "reading $sdc: $message"
  exit 1
}
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  fail "at_mean_arrival is defined after reading $sdc"
}

# routed views are timed with propagated clocks
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fail "$sdc creates no clock"
}
foreach clock $clocks {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated in $sdc"
  }
}

set measured [dict create \
  setup_wns_ps [sta::worst_slack -max] \
  hold_wns_ps [sta::worst_slack -min] \
  setup_tns_ps [sta::total_negative_slack -max]]
dict for {key value} $measured {
  if {![dict exists $expected $key]} {
    continue
  }
  set written [dict get $expected $key]
  set line [format "%s %.3f, written %.3f" $key $value $written]
  if {abs($value - $written) > 0.01} {
    fail "$line, differs by more than 0.01 ps"
  } else {
    puts "ok: $line"
  }
}

if {$failures > 0} {
  puts "hand-off constraints check: $failures failures in $sdc"
  exit 1
}
puts "hand-off constraints check: passed $sdc"
exit 0
