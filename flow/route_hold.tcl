set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT)/9_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
source $::env(FLOW_DIR)/$::env(LEVEL).layers.tcl

set block [ord::get_db_block]

# extracted wires at both corners
# Port budgets count from the register whose clock arrives nearest the mean, and that register is
# chosen when the constraints are read. Chosen before any wire was known, it arrived 8 ps later than
# sign-off's choice at FF, and an input path into a scan flop that the flow had at +4.5 ps missed hold
# by 3.8 ps. The constraints are read again on the extracted wires, which pick sign-off's register.
foreach corner $corners {
  read_spef -corner $corner $::env(OUT)/9_route.spef
}
source $::env(FLOW_DIR)/constraints.tcl

# extra hold margin at the admission registers of the first column, where the level asks for it
# At the 900 MHz top sign-off took u_pool_accountant.repaid_total[8] as the port budgets' reference
# register, 54 ps ahead of charge_queue_q[12] at FF, where the router's timer picked another, and
# read -1.5 ps of hold on nine admission inputs that the flow had at its 8 ps margin, every one of
# partitions 0 and 1, with 26 to 29 ps of setup. Inputs of the other columns keep as little as 1 ps
# of setup, and margin given to them too cost 8.8 ps of setup at charge_valid[7].
if {[info exists ::env(PORT_HOLD_EXTRA)] && $::env(PORT_HOLD_EXTRA) ne ""} {
  set widths {valid 1 queue 8 cells 8 source 5 tag 8}
  set widened 0
  foreach clock_pin [get_pins {charge_*_q*/CLK}] {
    set name [get_full_name $clock_pin]
    if {[regexp {^charge_([a-z]+)_q\[([0-9]+)\]} $name -> field bit] && [dict exists $widths $field]
        && $bit / [dict get $widths $field] < 2} {
      set_clock_uncertainty -hold [expr {10 + $::env(PORT_HOLD_EXTRA)}] $clock_pin
      incr widened
    }
  }
  puts "admission registers of partitions 0 and 1 with [expr {10 + $::env(PORT_HOLD_EXTRA)}] ps of hold uncertainty in this repair: $widened"
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 10 -format end

# hold repair with the kit's delay cells
# Only the new cells are placed, and no cell changes its size: every other cell is locked, so that
# no routed wire but those of the touched nets needs to change. Ends that meet the margin get no
# padding. The margin of 8 ps covers the 1.4 ps by which sign-off's extraction read below the
# flow's on the same path, and the 4 to 6 ps that flat timing at the top costs inside a block.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8 -hold_missed_only -match_cell_footprint -max_buffer_percent 5
set_dont_use $delay_cells

# setup traded against hold on delay cells
# An admission input at 1.111 ns keeps 271 ps, and its hold padding is bought in steps of a whole
# delay cell, which costs about 2.3 times its FF delay at SS. Where a path misses the setup aim,
# its delay cells step down to the next smaller cell of the same flavour, or to SLVT, one at a time,
# as long as its end keeps the hold aim at FF. A smaller cell fits in the site of the larger one.
# In the late change every cell of the base layout is frozen, and none is traded.
set setup_aim [expr {[info exists ::env(FROZEN_BASE)] ? -1e9 : 5}]
set hold_aim 4
set smaller {
  HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
  HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL
  BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
}
set traded {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_aim] {
  set end [get_property $path endpoint]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[llength [get_ports -quiet [get_full_name $pin]]] > 0 || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_property $pin instance]
    if {[string match hold* [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  foreach cell $cells {
    while {[get_property $end slack_max] < $setup_aim} {
      set master [get_property [get_property $cell liberty_cell] name]
      if {![dict exists $smaller $master]} {
        break
      }
      set setup [get_property $end slack_max]
      replace_cell $cell [dict get $smaller $master]
      if {[get_property $end slack_min] < $hold_aim || [get_property $end slack_max] <= $setup} {
        replace_cell $cell $master
        break
      }
      dict set traded [get_full_name $cell] 1
    }
  }
}
puts "delay cells traded for setup: [dict size $traded]"

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[dict exists $traded [$inst getName]]} {
    lappend added $inst
  } elseif {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
puts "cells added or traded on the routed database: [llength $added]"
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [dict get $before [$inst getName]]
  }
}
check_placement
global_connect

# wires of the touched nets are routed anew
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed anew: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(OUT)/10_hold_drc.rpt -verbose 1 -droute_time_limit 2400

write_db $::env(OUT)/10_hold.odb
write_def $::env(OUT)/10_hold.def
