array set option {-threads 8 -blackbox {} -block_lib {} -async_flops 0 -tag 1_synth}
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv name value]
  set option($name) $value
}
set files $argv
foreach name {-top -sdc -out} {
  if {![info exists option($name)]} { error "synth.tcl needs $name" }
}
set top $option(-top)
set out $option(-out)
set tag $option(-tag)
file mkdir $out
set_thread_count $option(-threads)

# libraries at the slow corner
source [file dirname [info script]]/libraries.tcl
if {$option(-block_lib) ne ""} {
  lappend libraries {*}$option(-block_lib)
}
read_liberty {*}$libraries

# cells left out
# scan flops come in by swap after the floorplan, so every flop must have a scan twin. latches and
# flops with an asynchronous control have none, and only the reset synchronizers of the top may use one.
# flops are LVT, as the clock tree will be.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
lappend dont_use DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
# LVT is the main flavour, SLVT the fast one; RVT is not used
lappend dont_use *_ASAP7_75t_R
if {!$option(-async_flops)} {
  lappend dont_use DFFASRHQNx1*
}
set_dont_use -quiet $dont_use

# wires of the kit
read_lef {*}$lefs
flow_source $platform/setRC.tcl

# sources
set read_options {-ignore_assertions}
if {$option(-blackbox) ne ""} {
  lappend read_options -blackbox $option(-blackbox)
}
read_rtl -top $top {*}$read_options {*}$files

# registers as written
# registers keep their names and polarity, and constant or equal ones stay, so that the equivalence
# and RTL checks pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# constraints
read_sdc -read_dir /opt/signoff $option(-sdc)

# paths between registers are built 5% longer than the constraints' derate, as room for what
# placement and routing add
set_layout_estimate -figures {derate 0.05}

# instantiated clock gates stay, the always-enabled ones too
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/${tag}_stages

# results
write_netlist $out/$tag.v
file copy -force $option(-sdc) $out/$tag.sdc
write_register_record $out/${tag}_registers.tsv
report_results > $out/${tag}_results.txt
report_cell_usage > $out/${tag}_cells.txt
report_estimate -path_count 4 > $out/${tag}_estimate.txt
report_checks -from [all_inputs] -path_count 50 -format end > $out/${tag}_from_inputs.txt
report_checks -from [all_registers -clock_pins] -path_count 50 -format end > $out/${tag}_from_registers.txt
report_checks -to [all_outputs] -path_count 50 -format end > $out/${tag}_to_outputs.txt
report_checks -path_count 5 -digits 1 > $out/${tag}_paths.txt
report_wns -digits 1 > $out/${tag}_wns.txt
report_tns -digits 1 >> $out/${tag}_wns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${tag}_drc.txt

# cell summary
set all [get_cells -hierarchical *]
set count(cells) [llength $all]
foreach {kind filter} {
  flops {ref_name =~ DFF*}
  clock_gates {ref_name =~ ICG*}
  buffers {is_buffer == 1}
  inverters {is_inverter == 1}
  ties {ref_name =~ TIE*}
  macros {is_macro == 1}
} {
  set count($kind) [llength [get_cells -hierarchical -quiet -filter $filter *]]
}
set count(logic) [expr {$count(cells) - $count(buffers) - $count(ties) - $count(macros)}]
set area 0.0
set macro_area 0.0
foreach cell $all {
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    continue
  }
  set area [expr {$area + $cell_area}]
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + $cell_area}]
  }
}
set flavours {}
foreach flavour {L R SL} {
  dict set flavours $flavour [llength [get_cells -hierarchical -quiet -filter "ref_name =~ *_ASAP7_75t_$flavour" *]]
}
set summary [open $out/${tag}_summary.txt w]
puts $summary "top $top"
foreach kind {cells logic flops clock_gates buffers inverters ties macros} {
  puts $summary [format "%-12s %d" $kind $count($kind)]
}
puts $summary [format "%-12s %.1f" area_um2 $area]
puts $summary [format "%-12s %.1f" macro_um2 $macro_area]
puts $summary [format "%-12s %.1f" cell_um2 [expr {$area - $macro_area}]]
dict for {flavour number} $flavours {
  puts $summary [format "%-12s %d" vt_$flavour $number]
}
puts $summary [format "%-12s %s" wns_ps [worst_slack -max]]
puts $summary [format "%-12s %s" tns_ps [total_negative_slack -max]]
close $summary
