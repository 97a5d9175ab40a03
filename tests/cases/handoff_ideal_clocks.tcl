# hand-off constraints with their clocks left ideal
lassign $argv input output
set channel [open $input]
set lines [split [read $channel] "\n"]
close $channel

set kept [lsearch -all -inline -not -regexp $lines {^\s*set_propagated_clock\M}]
if {[llength $kept] == [llength $lines]} {
  puts "no set_propagated_clock line in $input"
  exit 1
}

set channel [open $output w]
puts -nonewline $channel [join $kept "\n"]
close $channel
