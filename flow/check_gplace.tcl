# checks on the placed partition that CI stops on
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT)/5_stitch.odb

set failures {}
set case [file rootname [file tail $::env(SDC)]]

# constraints that match nothing
# Every query that finds no object, and any other complaint about the constraints, leaves a
# warning or an error in the log of read_sdc.
set sdc_log $::env(OUT)/check_gplace.$case.sdc.log
log_begin $sdc_log
source $::env(FLOW_DIR)/constraints.tcl
log_end
set file [open $sdc_log]
set text [read $file]
close $file
set complaints [regexp -all -line {^(\[(WARNING|ERROR) [A-Z]+-[0-9]+\]|Warning:|Error:)} $text]
if {$complaints > 0} {
  lappend failures "reading the constraints gave $complaints warnings or errors"
  puts [join [regexp -all -inline -line {^(?:\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\]|Warning:|Error:).*$} $text] "\n"]
}

# unconstrained endpoints and the other findings of check_setup
# check_setup prints each finding as a count and, with -verbose, the objects below it. Any other
# line, or a result that is not clean without a count, means the report was not understood.
set setup_log $::env(OUT)/check_gplace.$case.setup.log
log_begin $setup_log
set clean [check_setup -verbose]
log_end
set file [open $setup_log]
set lines [split [read $file] "\n"]
close $file
set findings 0
set unread {}
foreach line $lines {
  if {[string trim $line] eq "" || [string match "generated-by: *" $line]} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.+)\.$} $line -> count what]} {
    incr findings $count
    lappend failures "check_setup: $count $what"
  } elseif {![regexp {^\s+\S} $line]} {
    lappend unread $line
  }
}
if {[llength $unread] > 0} {
  lappend failures "check_setup printed [llength $unread] lines that are not findings: [lindex $unread 0]"
} elseif {$findings == 0 && $clean ne "1"} {
  lappend failures "check_setup returned '$clean' without a finding"
}
puts [join $lines "\n"]

# register clock pins without a clock
set unclocked 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
  }
}
if {$unclocked > 0} {
  lappend failures "$unclocked register clock pins have no clock"
}

# macros: fixed, inside the core, on the placement grid, R0 or MY, apart from each other
# Standard cells are not legal before detailed placement, so only the macros are checked here.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  lappend failures "[llength $macros] macros, not 9"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend failures "macro $name is off the placement grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [string compare $name [$other getName]] < 0
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# supplies: the grid itself, and every supply pin of every cell and macro on its net
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {$unconnected < 5} {
        puts "unconnected: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins are not on their supply net"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "placed partition checks passed"
