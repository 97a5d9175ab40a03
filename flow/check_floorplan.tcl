read_db $::env(DB)

set block [ord::get_db_block]
set level $::env(LEVEL)
set failures 0

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok: $message"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
lassign $die_box die_x1 die_y1 die_x2 die_y2
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# utilization
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$inst isFixed]} {
    fail "[$inst getName] is not fixed"
  }
}
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$unplaced > 0} {
  fail "$unplaced cells are not placed"
}
if {$level eq "kale_partition"} {
  # 52% holds after the clock tree, which adds about 2 to 3 points to the placed figure
  if {$utilization < 47.0 || $utilization > 54.0} {
    fail [format "utilization %.1f%% is outside 47%% to 54%% before the tree (target 52%%)" $utilization]
  } else {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
  }
  set aspect [expr {($core_x2 - $core_x1) / ($core_y2 - $core_y1)}]
  if {$aspect < 0.95 || $aspect > 1.05} {
    fail [format "core aspect %.3f is not near square" $aspect]
  } else {
    pass [format "core %.2f x %.2f um" [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}]]
  }
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# macro orientation, grid and pin channels
set site_width 0.054
set row_height 0.27
proc overlaps_y {a b} {
  return [expr {[lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [box_of $inst]
  lassign $box x1 y1 x2 y2
  if {$level eq "kale_partition"} {
    if {$orient ni {R0 MY}} {
      fail "$name is $orient, not R0 or MY"
      continue
    }
    set sites [expr {($x1 - $core_x1) / $site_width}]
    set rows [expr {($y1 - $core_y1) / $row_height}]
    if {abs($sites - round($sites)) > 1e-3 || abs($rows - round($rows)) > 1e-3} {
      fail [format "%s at %.3f %.3f is off the placement grid" $name $x1 $y1]
    }
    # the pins lie on the west edge of the master, so R0 faces west and MY east
    if {$orient eq "R0"} {
      set edge $x1
      set channel [expr {$x1 - $core_x1}]
      foreach other $macros {
        set other_box [box_of $other]
        if {$other ne $inst && [overlaps_y $box $other_box] && [lindex $other_box 2] <= $x1} {
          set channel [expr {min($channel, $x1 - [lindex $other_box 2])}]
        }
      }
    } else {
      set edge $x2
      set channel [expr {$core_x2 - $x2}]
      foreach other $macros {
        set other_box [box_of $other]
        if {$other ne $inst && [overlaps_y $box $other_box] && [lindex $other_box 0] >= $x2} {
          set channel [expr {min($channel, [lindex $other_box 0] - $x2)}]
        }
      }
    }
    if {$channel < 6.0} {
      fail [format "%s (%s) pin edge faces a channel of %.2f um, less than 6" $name $orient $channel]
    } else {
      pass [format "%s %s, pin channel %.2f um" $name $orient $channel]
    }
  } elseif {$orient ne "R0"} {
    fail "$name is $orient, not R0"
  }
}

# macro plan of the partition
if {$level eq "kale_partition"} {
  set middle [expr {($core_y1 + $core_y2) / 2.0}]
  foreach inst $macros {
    set name [$inst getName]
    lassign [box_of $inst] x1 y1 x2 y2
    set centre [expr {($y1 + $y2) / 2.0}]
    if {[regexp {u_(charge|reclaim)_ledger_c_[01]|u_table} $name] && $centre <= $middle} {
      fail "$name lies south of the middle"
    }
    if {[regexp {u_(charge|reclaim)_ledger_r_[01]} $name] && $centre >= $middle} {
      fail "$name lies north of the middle"
    }
  }
}

# loop cluster at the centre, estimators on the east side
if {$level eq "kale_partition"} {
  set centre_x [expr {($core_x1 + $core_x2) / 2.0}]
  set centre_y [expr {($core_y1 + $core_y2) / 2.0}]
  foreach {name test} {loop {$x1 <= $centre_x && $centre_x <= $x2 && abs(($y1 + $y2) / 2.0 - $centre_y) < 5.0} estimators {abs($x2 - $core_x2) < 0.01 && $x1 > $centre_x}} {
    set region [$block findRegion $name]
    if {$region eq "NULL" || [llength [$region getBoundaries]] == 0} {
      fail "no $name region"
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set x1 [microns [$box xMin]]
    set y1 [microns [$box yMin]]
    set x2 [microns [$box xMax]]
    set y2 [microns [$box yMax]]
    set members 0
    set outside 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr members
        lassign [box_of $inst] cx1 cy1 cx2 cy2
        if {$cx1 < $x1 - 0.001 || $cx2 > $x2 + 0.001 || $cy1 < $y1 - 0.001 || $cy2 > $y2 + 0.001} {
          incr outside
        }
      }
    }
    if {![expr $test]} {
      fail [format "%s region %.1f %.1f %.1f %.1f is not where the plan puts it" $name $x1 $y1 $x2 $y2]
    } elseif {$members == 0 || $outside > 0} {
      fail "$name region holds $members cells, $outside of them outside it"
    } else {
      pass [format "%s region %.1f to %.1f, %.1f to %.1f um, %d cells" $name $x1 $x2 $y1 $y2 $members]
    }
  }
}

# keep-outs around macros
set halo_x 1.0
set halo_y 1.08
set intruders 0
foreach inst $macros {
  lassign [box_of $inst] x1 y1 x2 y2
  set keep [list [expr {$x1 - $halo_x + 0.001}] [expr {$y1 - $halo_y + 0.001}] [expr {$x2 + $halo_x - 0.001}] [expr {$y2 + $halo_y - 0.001}]]
  foreach cell $cells {
    lassign [box_of $cell] cx1 cy1 cx2 cy2
    if {$cx1 < [lindex $keep 2] && [lindex $keep 0] < $cx2 && $cy1 < [lindex $keep 3] && [lindex $keep 1] < $cy2} {
      if {$intruders < 5} {
        fail "[$cell getName] lies in the keep-out of [$inst getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell in a macro keep-out"
} elseif {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells in macro keep-outs"
}

# pin sides
proc pin_box {bterm} {
  set box [$bterm getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc side_of {bterm} {
  global die_x1 die_y1 die_x2 die_y2
  lassign [pin_box $bterm] x1 y1 x2 y2
  if {abs($y2 - $die_y2) < 0.01} { return north }
  if {abs($y1 - $die_y1) < 0.01} { return south }
  if {abs($x1 - $die_x1) < 0.01} { return west }
  if {abs($x2 - $die_x2) < 0.01} { return east }
  return inside
}

if {$level eq "kale_partition"} {
  set sides {charge_* north verdict_* north pool_* north reclaim_* south cfg_* west init_done west rst_core_n west scan_* west clk_core west}
} else {
  set sides {charge_* north verdict_* north pool_* north reclaim_* south reg_* west rst_* west scan_* west clk_reg west clk_core north}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    fail "$name has no assigned edge"
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "$name is not placed"
    continue
  }
  set side [side_of $bterm]
  if {$side ne $wanted} {
    fail "$name is on the $side edge, not $wanted"
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "every port on its edge"
}

# top: admission buses north and reclaim south in partition order, clock between partitions 3 and 4
proc bus_span {patterns partition} {
  set low 1e9
  set high -1e9
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach {pattern width} $patterns {
      if {[regexp "^${pattern}\\\[(\[0-9\]+)\\\]$" $name -> bit] && $bit / $width == $partition} {
        lassign [pin_box $bterm] x1 y1 x2 y2
        set low [expr {min($low, $x1)}]
        set high [expr {max($high, $x2)}]
      }
    }
  }
  return [list $low $high]
}

if {$level eq "kale_top"} {
  set admission {charge_valid 1 charge_queue 8 charge_cells 8 charge_source 5 charge_tag 8 verdict_valid 1 verdict_tag 8 verdict_admit 1 verdict_borrowed 1}
  set reclaim {reclaim_valid 1 reclaim_queue 8 reclaim_cells 8}
  foreach {bus patterns} [list admission $admission reclaim $reclaim] {
    for {set partition 0} {$partition < 7} {incr partition} {
      set this [bus_span $patterns $partition]
      set next [bus_span $patterns [expr {$partition + 1}]]
      if {[lindex $this 1] >= [lindex $next 0]} {
        fail "$bus bus of partition $partition is not west of partition [expr {$partition + 1}]"
      }
    }
  }
  lassign [pin_box [$block findBTerm clk_core]] clock_x1 clock_y1 clock_x2 clock_y2
  set west [bus_span $admission 3]
  set east [bus_span $admission 4]
  if {$clock_x1 < [lindex $west 1] || $clock_x2 > [lindex $east 0]} {
    fail [format "clk_core at x %.2f is not between the admission buses of partitions 3 and 4" $clock_x1]
  } else {
    pass [format "clk_core at x %.2f between partitions 3 and 4" $clock_x1]
  }
}

# top: two rows of four partitions and every gap at most 12 um
if {$level eq "kale_top"} {
  set partitions {}
  for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_partition_$index]
    if {$inst eq "NULL"} {
      fail "u_partition_$index is missing"
      continue
    }
    dict set partitions $index [box_of $inst]
  }
  if {[dict size $partitions] == 8} {
    for {set column 0} {$column < 4} {incr column} {
      lassign [dict get $partitions [expr {2 * $column}]] nx1 ny1 nx2 ny2
      lassign [dict get $partitions [expr {2 * $column + 1}]] sx1 sy1 sx2 sy2
      if {$ny1 <= $sy2 || abs($nx1 - $sx1) > 0.01} {
        fail "column $column does not hold partition [expr {2 * $column}] north of [expr {2 * $column + 1}]"
      }
      set gaps [list "central channel of column $column" [expr {$ny1 - $sy2}] \
        "north strip above column $column" [expr {$die_y2 - $ny2}] \
        "south strip below column $column" [expr {$sy1 - $die_y1}]]
      if {$column == 0} {
        lappend gaps "west strip, north row" [expr {$nx1 - $die_x1}] "west strip, south row" [expr {$sx1 - $die_x1}]
      }
      if {$column == 3} {
        lappend gaps "east strip, north row" [expr {$die_x2 - $nx2}] "east strip, south row" [expr {$die_x2 - $sx2}]
      } else {
        lassign [dict get $partitions [expr {2 * $column + 2}]] ex1
        lassign [dict get $partitions [expr {2 * $column + 3}]] fx1
        lappend gaps "channel east of partition [expr {2 * $column}]" [expr {$ex1 - $nx2}] \
          "channel east of partition [expr {2 * $column + 1}]" [expr {$fx1 - $sx2}]
      }
      foreach {what gap} $gaps {
        if {$gap > 12.0 || $gap < 0.0} {
          fail [format "%s is %.2f um, outside 0 to 12" $what $gap]
        } else {
          pass [format "%s %.2f um" $what $gap]
        }
      }
    }
  }
}

# scan chains: traced from each scan input through SI and QN
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return unclocked
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# Placement repair buffers scan nets like any other, so a chain is followed through buffers and
# inverters to the next scan input or to the scan output.
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}

set expected_chains [expr {$level eq "kale_partition" ? 4 : 2}]
set first_chain [expr {$level eq "kale_partition" ? 0 : 32}]
set chained 0
for {set chain $first_chain} {$chain < $first_chain + $expected_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    fail "chain $chain has no scan ports"
    continue
  }
  set net [$input getNet]
  set domains {}
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= [llength $cells]} {
    set flops {}
    foreach load [scan_loads $net] {
      if {$load eq $output} {
        set ended 1
      } elseif {![string match *dbBTerm* $load]} {
        lappend flops $load
      }
    }
    if {[llength $flops] != 1} {
      break
    }
    set next [lindex $flops 0]
    incr length
    dict set domains [clock_root $next] 1
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $chain is broken after $length flops"
  } elseif {[dict size $domains] != 1} {
    fail "chain $chain crosses the domains [dict keys $domains]"
  } else {
    pass "chain $chain: $length flops in [dict keys $domains]"
  }
  incr chained $length
}
if {$level eq "kale_partition" && $chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on the chains"
}

# routing layers: the level's settings and the layout
set top_layer [expr {$level eq "kale_partition" ? "M6" : "M7"}]
set settings [open $::env(FLOW_DIR)/$level.layers.tcl]
set text [read $settings]
close $settings
if {![regexp -- "-signal M\[0-9\]-$top_layer\\M" $text] || ![regexp -- "-clock M\[0-9\]-$top_layer\\M" $text]} {
  fail "the routing layers of $level do not end at $top_layer"
} else {
  pass "routing layers end at $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] lies on [$layer getName], above $top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [$layer getName], above $top_layer"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set on_top 0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $top_layer || ($level eq "kale_partition" && [[$box getTechLayer] getName] eq "M6")} {
          set on_top 1
        }
      }
    }
  }
  if {!$on_top} {
    fail "$supply has no pin on $top_layer"
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
