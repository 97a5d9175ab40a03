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

# least period of each clock port, from the timer
# On the layout before the leaf-ordered scan chains, write_timing_model gave a slow-corner
# minimum_period of 1298.59 ps (just under the clock's period when that was shorter), while the
# register paths met down to 1154.1 ps. The timer's least period of the register paths is written
# instead. Port paths are left out, since the view's port arcs carry them.
# At the top that figure leaves out the partitions' paths, so the top's view keeps its own value.
if {![info exists ::env(BLOCK_LIB)] || $::env(BLOCK_LIB) eq ""} {
  set liberty $views/$::env(LEVEL)_$corner.lib
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set value_pattern {_constraint\(scalar\) \{\s*values\("([0-9.]+)"}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [lindex [get_property $clock sources] 0]
    with_output_to_variable report {report_clock_min_period -clocks $clock}
    if {![regexp "$name period_min = (\[0-9.\]+)" $report -> least]} {
      error "no least period of $name in: $report"
    }
    set start [string first "pin(\"[get_full_name $port]\") \{" $text]
    set next [string first "    pin(" $text [expr {$start + 1}]]
    set group [string first "timing_type : minimum_period;" $text $start]
    if {$start < 0 || $group < 0 || ($next >= 0 && $group > $next)} {
      error "the view has no minimum_period on $name's pin"
    }
    foreach edge {rise fall} {
      regexp -start $group -indices "${edge}$value_pattern" $text -> value
      set written [string range $text {*}$value]
      set text [string replace $text {*}$value [format %.2f $least]]
    }
    puts "$name minimum_period $least ps in place of $written ps"
  }
  set channel [open $liberty w]
  puts -nonewline $channel $text
  close $channel
}
