array set option {-threads 4 -stages {} -wall 3600 -blackbox {} -reset {} -golden {}}
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv name value]
  set option($name) $value
}
foreach name {-top -netlist -out} {
  if {![info exists option($name)]} { error "equiv.tcl needs $name" }
}
set top $option(-top)
set sources [lmap file $argv { file normalize $file }]
set netlist [file normalize $option(-netlist)]
set golden [expr {$option(-golden) eq "" ? "" : [file normalize $option(-golden)]}]
set stages [expr {$option(-stages) eq "" ? "" : [file normalize $option(-stages)]}]
source [file dirname [info script]]/libraries.tcl

# the checker refuses links and inputs in its own folder, so it runs in the real folder with its
# inputs one folder below
file mkdir $option(-out)
set work [file normalize $option(-out)]
while {[file type $work] eq "link"} {
  set work [file normalize [file join [file dirname $work] [file readlink $work]]]
}
file delete -force $work/in $work/report.json $work/eqcheck.log
file mkdir $work/in
cd $work

# reference from the RTL, without the scan outputs, which the RTL ties low
# Against a golden netlist only its black box file is used.
set library_words {}
foreach library $libraries {
  lappend library_words --lib $library
}
set box_words [expr {$option(-blackbox) eq "" ? "" : [list --blackbox $option(-blackbox)]}]
exec gatesyn ref --top $top {*}$library_words {*}$box_words \
  --remove-port scan_out --findings in/reference.findings -o in/reference.v {*}$sources >@stdout 2>@stderr

# netlist copy with its scan outputs made inner wires
# Instances without pins (tap cells) carry no logic and have no Liberty view, so they are left out.
proc copy_netlist {source target} {
  set in [open $source]
  set text [read $in]
  close $in
  if {![regsub {(\n\s*)output(\s+(\[[^\]]*\]\s*)?scan_out\s*;)} $text {\1wire\2} text]} {
    error "no scan_out output in $source"
  }
  set header_end [string first ";" $text [string first "module " $text]]
  set header [string range $text 0 $header_end]
  if {![regsub {,\s*scan_out\M} $header {} header]} {
    error "no scan_out in the port list of $source"
  }
  set text $header[string range $text $header_end+1 end]
  set empty [regsub -all -line {^[ \t]*[\w$]+[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n} $text {} text]
  # Spare flops whose data input is still tied carry no function: their output reaches only the
  # next scan input, which scan_en at 0 shuts off. The checker finds no partner for them and
  # leaves the flops they feed undecided, so they are left out too.
  # Their scan output nets are held at 0 in their place.
  set spares 0
  while {[regexp -indices {\n[ \t]*SDF\w+[ \t]+spare_\d+_flop[ \t]*\([^;]*\.D\(spare_\d+_low\)[^;]*\);} $text span]} {
    set instance [string range $text {*}$span]
    set tie ""
    if {[regexp {\.QN\(([^)]*)\)} $instance -> output] && [string trim $output] ne ""} {
      set tie "\n  assign [string trim $output] = 1'b0;"
    }
    set text [string replace $text {*}$span $tie]
    incr spares
  }
  if {$spares > 0} {
    puts "[file tail $source]: $spares spare flops with a tied data input left out"
  }
  set out [open $target w]
  puts -nonewline $out $text
  close $out
  puts "[file tail $source]: $empty instances without pins left out"
  return $text
}
set text [copy_netlist $netlist in/netlist.v]
if {$golden ne ""} {
  copy_netlist $golden in/golden.v
}

# hints of the synthesis run
set hints {}
if {$stages ne "" && $golden eq ""} {
  file copy $stages in/stages
  set hints "\nhints: \['in/stages'\]"
}

# the claim, scan held off
# Against the RTL the registers are free and the synthesis hints pair them, and a value that the
# RTL leaves unknown (x) is a don't-care that the netlist may fill either way, as synthesis does:
# the estimators' 48-entry arrays are read with 6-bit indices, and a read past the end is x in
# the reference. With x taken as a free input instead, the partition's proof stayed undecided
# after 8 minutes; the RTL link's bad case (equiv-bad) shows that a changed gate still fails.
# Against a golden netlist the registers are paired by their instance names from the first cycle, and nothing may be
# guessed or dropped. The control rule is then off, because the stitched scan input reaches each
# flop's data pin from another flop, which the rule takes for a pulse that the golden lacks. Pulses
# on clocks and resets are checked against the RTL in the first proof.
set clocks [lsort -unique [regexp -all -inline {clk_\w+} [lsearch -all -inline -regexp [split $text \n] {^\s*input\s+clk_}]]]
if {$golden eq ""} {
  set designs "  - \['in/reference.v', 'in/reference.v.boxes'\]\n  - \['in/netlist.v', 'in/reference.v.boxes'\]"
  set claim "mode: replace\ngolden_x: dont_care\ncoarse_cells: true"
  if {$option(-reset) ne ""} {
    append claim "\nreset: {[join [lmap name $option(-reset) { format {%s: 0} $name }] {, }]}\nreset_cycles: 4"
  }
  if {[llength $clocks] > 1} {
    append claim "\ncontrol_rule: off"
  }
} else {
  set designs "  - \['in/golden.v', 'in/reference.v.boxes'\]\n  - \['in/netlist.v', 'in/reference.v.boxes'\]"
  set claim "mode: strict\nno_guess: true\ncontrol_rule: off"
}
set job [open job.yaml w]
puts $job "input_paths:
$designs
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[[join [lmap library $libraries { format '%s' $library }] {, }]\]
$claim
clock: \[[join [lmap clock $clocks { format '%s' $clock }] {, }]\]
constants: {scan_en: 0}$hints
threads: $option(-threads)
budget_wall_s: $option(-wall)
report_json: report.json
log_file: eqcheck.log"
close $job

# only exit 0 is a pass
set against [expr {$golden eq "" ? "the RTL" : $golden}]
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} result options]
if {$status} {
  set code [lindex [dict get $options -errorcode] 2]
  puts stderr "equivalence of $netlist with $against: not proved (exit $code)"
  exit [expr {$code eq "" ? 1 : $code}]
}
puts "equivalence of $netlist with $against: proved"
