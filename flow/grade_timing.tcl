# setup of a routed database at the grade's period, endpoints grouped by class
# Used to time one grade's layout with another grade's constraints, without layout work.
set corners slow
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set level $::env(LEVEL)
set below [expr {[info exists ::env(BELOW)] ? $::env(BELOW) : 0}]
set report [open $::env(REPORT) w]

proc line {text} {
  puts $text
  puts $::report $text
}

proc is_port {pin} {
  return [expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}]
}

proc instance_of {pin} {
  if {[is_port $pin]} {
    return ""
  }
  return [get_property $pin instance]
}

# class of a path by its start and end
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[is_port $start] || [is_port $end]} {
    return ports
  }
  set start_cell [instance_of $start]
  set end_cell [instance_of $end]
  set end_name [get_full_name $end]
  set start_name [get_full_name $start]
  if {$::level eq "kale_top"} {
    if {[string match u_partition_* $end_name] || [string match u_partition_* $start_name]} {
      if {[string match */pool_threshold* $end_name]} {
        return threshold_fanout
      }
      return partition_pins
    }
    if {[string match u_pool_accountant* $end_name]} {
      return pool_accountant
    }
    return other_registers
  }
  if {[get_property $end_cell is_macro] || [get_property $start_cell is_macro]} {
    return macros
  }
  if {[string match ICG* [get_property [get_property $end_cell liberty_cell] name]]} {
    return clock_gates
  }
  if {[string match u_loop.* $end_name]} {
    return loop
  }
  if {[string match u_estimators.* $end_name]} {
    return estimators
  }
  return other_registers
}

# cells on a path, counted by their output pins
proc path_depth {path} {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![is_port $pin] && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  return $depth
}

# one path to each endpoint below the bound
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $below]
set classes {}
foreach path $paths {
  set class [path_class $path]
  set slack [get_property $path slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack $path 0]
  }
  lassign [dict get $classes $class] count worst worst_path failing
  incr count
  if {$slack < 0} {
    incr failing
  }
  dict set classes $class [list $count $worst $worst_path $failing]
}

line [format "%s at %s ps: worst setup %.1f ps, total negative %.1f ps" $level $::env(CORE_PERIOD) \
  [worst_slack -max] [total_negative_slack -max]]
line [format "%-18s %9s %9s %10s %6s  %s" class endpoints failing worst_ps depth "worst endpoint"]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count worst path failing
  line [format "%-18s %9d %9d %10.1f %6d  %s" $class $count $failing $worst [path_depth $path] \
    [get_full_name [get_property $path endpoint]]]
}
foreach class [lsort [dict keys $classes]] {
  puts "worst path of $class"
  set path [lindex [dict get $classes $class] 2]
  report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -path_delay max \
    -format full_clock_expanded -digits 1 -fields {fanout}
}
close $report
