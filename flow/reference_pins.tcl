# pins of the 800 MHz floorplan
# A later grade takes every pin from the floorplan of the 800 MHz grade, so that it drops into the
# same chip floorplan. The pin placer assigns pins by connectivity, and the grades' netlists differ.
set units [$block getDbUnitsPerMicron]
set handle [open $::env(PIN_REFERENCE)]
set text [read $handle]
close $handle
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> body]} {
  error "$::env(PIN_REFERENCE) has no PINS section"
}
set placed 0
foreach entry [regexp -all -inline -- {- [^;]*;} $body] {
  if {![regexp {^- (\S+)} $entry -> name]
      || ![regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry -> layer x1 y1 x2 y2]
      || ![regexp {\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \)} $entry -> status x y]} {
    error "unread pin in $::env(PIN_REFERENCE): $entry"
  }
  # the supply pins come with the grid
  if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
    continue
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "$name of $::env(PIN_REFERENCE) is no port of this netlist"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -pin_size [list [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
  incr placed
}
set signals [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$placed != $signals} {
  error "$placed pins in $::env(PIN_REFERENCE) for $signals signal ports"
}
puts "pins placed as in $::env(PIN_REFERENCE): $placed"
