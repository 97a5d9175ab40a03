array set option {-threads 4 -stages {} -wall 3600 -blackbox {} -reset {}}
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
set stages [expr {$option(-stages) eq "" ? "" : [file normalize $option(-stages)]}]
source [file dirname [info script]]/libraries.tcl

# the checker refuses links and inputs in its own folder, so it runs in the real folder with its
# inputs one folder below
file mkdir $option(-out)
set work [file normalize $option(-out)]
while {[file type $work] eq "link"} {
  set work [file normalize [file join [file dirname $work] [file readlink $work]]]
}
file delete -force $work/in
file mkdir $work/in
cd $work

# reference from the RTL, without the scan outputs, which the RTL ties low
set library_words {}
foreach library $libraries {
  lappend library_words --lib $library
}
set box_words [expr {$option(-blackbox) eq "" ? "" : [list --blackbox $option(-blackbox)]}]
exec gatesyn ref --top $top {*}$library_words {*}$box_words \
  --remove-port scan_out --findings in/reference.findings -o in/reference.v {*}$sources >@stdout 2>@stderr

# netlist copy, its scan outputs made inner wires
set in [open $netlist]
set text [read $in]
close $in
if {![regsub {(\n\s*)output(\s+(\[[^\]]*\]\s*)?scan_out\s*;)} $text {\1wire\2} text]} {
  error "no scan_out output in $netlist"
}
set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
if {![regsub {,\s*scan_out\M} $header {} header]} {
  error "no scan_out in the port list of $netlist"
}
set text $header[string range $text $header_end+1 end]
set out [open in/netlist.v w]
puts -nonewline $out $text
close $out

# hints of the synthesis run
set hints {}
if {$stages ne ""} {
  file copy $stages in/stages
  set hints "\nhints: \['in/stages'\]"
}

# one job, scan held off
set clocks [regexp -all -inline {clk_\w+} [lsearch -all -inline -regexp [split $text \n] {^\s*input\s+clk_}]]
set job [open job.yaml w]
puts $job "input_paths:
  - \['in/reference.v', 'in/reference.v.boxes'\]
  - \['in/netlist.v', 'in/reference.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[[join [lmap library $libraries { format '%s' $library }] {, }]\]
mode: replace
golden_x: free
coarse_cells: true
clock: \[[join [lmap clock [lsort -unique $clocks] { format '%s' $clock }] {, }]\]
constants: {scan_en: 0}[expr {$option(-reset) eq "" ? "" : "\nreset: {[join [lmap name $option(-reset) { format {%s: 0} $name }] {, }]}\nreset_cycles: 4"}][expr {[llength [lsort -unique $clocks]] > 1 ? "\ncontrol_rule: off" : ""}]$hints
threads: $option(-threads)
budget_wall_s: $option(-wall)
report_json: report.json
log_file: eqcheck.log"
close $job

# only exit 0 is a pass
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} result options]
if {$status} {
  set code [lindex [dict get $options -errorcode] 2]
  puts stderr "equivalence of $netlist with the RTL: not proved (exit $code)"
  exit [expr {$code eq "" ? 1 : $code}]
}
puts "equivalence of $netlist with the RTL: proved"
