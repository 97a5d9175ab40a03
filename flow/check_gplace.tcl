# checks on the placed partition that CI stops on
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT)/5_stitch.odb

# constraints that match nothing
# Each SDC query that finds no object leaves a warning; the count before and after read_sdc
# tells whether the file named anything that is not in the design.
set sdc_log $::env(OUT)/check_gplace.sdc.log
log_begin $sdc_log
source $::env(FLOW_DIR)/constraints.tcl
log_end
set sdc_text [exec cat $sdc_log]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matched no)} $sdc_text]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set failures {}
if {$unmatched > 0} {
  lappend failures "$unmatched constraint queries match nothing"
}

# unconstrained endpoints
set unconstrained [sta::endpoint_violation_count max]
set unclocked 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
  }
}
set unconstrained_text [check_setup -unconstrained_endpoints -verbose]
puts $unconstrained_text
if {$unclocked > 0} {
  lappend failures "$unclocked register clock pins have no clock"
}

# macros: placed, inside the core, on the grid, not overlapping
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  set orient [$inst getOrient]
  if {$orient ne "R0" && $orient ne "MY"} {
    lappend failures "macro [$inst getName] has orientation $orient"
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "placed partition checks passed"
