read_db $::env(DB)

set block [ord::get_db_block]
set limit $::env(SLVT_LIMIT)

proc area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# standard cells by threshold flavour, taps and fill apart
set counts [dict create L 0 R 0 SL 0]
set taps 0
set fill 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros 0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    incr taps
    set tap_area [expr {$tap_area + [area $master]}]
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    incr fill
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
    set cell_area [expr {$cell_area + [area $master]}]
  } else {
    lappend other $name
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]

set failures 0
if {[llength $other] > 0} {
  puts "FAIL: [llength $other] cells of no known flavour, such as [lindex $other 0]"
  incr failures
}
if {$cells == 0} {
  puts "FAIL: no standard cells in $::env(DB)"
  exit 1
}

puts [format "%-6s %8s %7s" flavour cells share]
foreach flavour {L R SL} {
  puts [format "%-6s %8d %6.2f%%" ${flavour}VT [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
puts [format "%-6s %8d   (taps %d and fill %d left out)" total $cells $taps $fill]

set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
  puts [format "FAIL: SLVT share %.2f%% is above the limit of %s%%" $share $limit]
  incr failures
} else {
  puts [format "ok: SLVT share %.2f%% is within the limit of %s%%" $share $limit]
}

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%%: cells %.0f um2, taps %.0f um2, %d macros %.0f um2, core %.0f um2" \
  $utilization $cell_area $tap_area $macros $macro_area $core_area]

if {$failures > 0} {
  puts "cell check: $failures failures"
  exit 1
}
puts "cell check: passed"
exit 0
