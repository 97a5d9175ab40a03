source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
source $platform_dir/setRC.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).layers.tcl
source $::env(FLOW_DIR)/scan_join.tcl

set block [ord::get_db_block]
set database [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# spare group
# Kinds follow the fixes this block is likely to need: inverters and a NAND or NOR for decode
# terms, AND-OR and OR-AND gates to gate a register's next value or enable, AO22 as the two-input
# multiplexer the library lacks, XOR for a counter or compare bit, and one scan flop.
set group_cells {
  tie_high TIEHIx1_ASAP7_75t_L
  tie_low TIELOx1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
  mux AO22x1_ASAP7_75t_L
  xor XOR2x1_ASAP7_75t_L
  or_and OA21x2_ASAP7_75t_L
  and_or AO21x1_ASAP7_75t_L
  nand NAND2x1_ASAP7_75t_L
  nor NOR2x1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  inv_a INVx2_ASAP7_75t_L
  inv_b INVx2_ASAP7_75t_L
}

# inputs held high; every other gate input is held low
set held_high {nand or_and}

set reach 15.0
set pitch 24.0
set lattice_pitch [expr {$reach * sqrt(3.0)}]

# floorplan
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# areas that take no spare
# The loop cluster's region admits its own cells alone. At the top the admission port registers
# keep their rows, which a spare's wires would crowd at the inputs with the least margin.
set keep_out {}
set member_regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set area [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {[$region getName] eq "loop"} {
      lappend keep_out $area
    } else {
      lappend member_regions [list $region $area]
    }
  }
}

proc admission_register {name} {
  return [regexp {^(charge_(valid|queue|cells|source|tag)_q|verdict_(valid|tag|admit|borrowed))(\\?\[|\$)} $name]
}

# standard-cell bands between the partitions at the top
proc gaps {intervals low high} {
  set result {}
  set edge $low
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval from to
    if {$from > $edge + 1.0} {
      lappend result [list $edge $from]
    }
    set edge [expr {max($edge, $to)}]
  }
  if {$high > $edge + 1.0} {
    lappend result [list $edge $high]
  }
  return $result
}

set targets {}
if {$::env(LEVEL) eq "kale_top"} {
  set columns [gaps [lmap box $macros { list [lindex $box 0] [lindex $box 2] }] $core_x0 $core_x1]
  set rows [gaps [lmap box $macros { list [lindex $box 1] [lindex $box 3] }] $core_y0 $core_y1]

  # admission register rows, one box for each cluster of registers along a band, clusters being
  # at least 8 um apart
  foreach band $rows {
    lassign $band low high
    set registers {}
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      set y [microns [$bbox yMin]]
      if {[admission_register [$inst getName]] && $y >= $low && $y <= $high} {
        lappend registers [list [microns [$bbox xMin]] $y [microns [$bbox xMax]] [microns [$bbox yMax]]]
      }
    }
    set box {}
    foreach register [lsort -real -index 0 $registers] {
      if {$box ne "" && [lindex $register 0] > [lindex $box 2] + 8.0} {
        lappend keep_out $box
        set box {}
      }
      if {$box eq ""} {
        set box $register
      } else {
        set box [list [lindex $box 0] [expr {min([lindex $box 1], [lindex $register 1])}] \
          [expr {max([lindex $box 2], [lindex $register 2])}] [expr {max([lindex $box 3], [lindex $register 3])}]]
      }
    }
    if {$box ne ""} {
      lappend keep_out $box
    }
  }
  foreach box $keep_out {
    puts [format "admission register rows: %.2f to %.2f um, x %.2f to %.2f um" [lindex $box 1] [lindex $box 3] [lindex $box 0] [lindex $box 2]]
  }

  # a line of groups along each strip and channel
  # A group whose point falls among admission registers goes to the nearest free place beside them.
  foreach band $rows {
    lassign $band low high
    set y [expr {($low + $high) / 2.0}]
    for {set x [expr {$core_x0 + $pitch / 2.0}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
      lappend targets [list $x $y]
    }
  }
  foreach band $columns {
    lassign $band low high
    set x [expr {($low + $high) / 2.0}]
    for {set y [expr {$core_y0 + $pitch / 2.0}]} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
      lappend targets [list $x $y]
    }
  }
} else {
  # staggered rows, so that no point of the core lies further than the reach from a group
  # Points past the core's edge stand for groups at the edge.
  set row_pitch [expr {$lattice_pitch * sqrt(3.0) / 2.0}]
  set row 0
  for {set y [expr {$core_y0 + $row_pitch / 2.0}]} {$y < $core_y1 + $row_pitch / 2.0} {set y [expr {$y + $row_pitch}]} {
    set offset [expr {$row % 2 ? $lattice_pitch * 0.75 : $lattice_pitch * 0.25}]
    for {set x [expr {$core_x0 + $offset - $lattice_pitch}]} {$x < $core_x1 + $lattice_pitch / 2.0} {set x [expr {$x + $lattice_pitch}]} {
      if {$x > $core_x0 - $lattice_pitch / 2.0} {
        lappend targets [list $x $y]
      }
    }
    incr row
  }
}

# placed standard cells, the ones a group must reach
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic_cells [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# free sites by row
# Each row segment keeps the intervals that cells, the keep-out areas and a site of padding on
# either side of every spare take.
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set segments {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set x0 [microns $x]
  set x1 [expr {$x0 + [$row getSiteCount] * [microns [$row getSpacing]]}]
  lappend segments [list [microns $y] $x0 $x1 [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [microns [$box yMin]] [list [microns [$box xMin]] [microns [$box xMax]]]
}
foreach segment $segments {
  lassign $segment y x0 x1
  foreach box [concat $keep_out $macros] {
    if {$y + $row_height > [lindex $box 1] && $y < [lindex $box 3]} {
      dict lappend taken $y [list [lindex $box 0] [lindex $box 2]]
    }
  }
}

# nearest free place for a cell of width w, with a free site on each side
proc free_place {x y width} {
  global segments taken site_width row_height member_regions
  set best {}
  foreach segment $segments {
    lassign $segment row_y x0 x1 orient
    set dy [expr {abs($row_y + $row_height / 2.0 - $y)}]
    if {$dy > 20.0 || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set intervals {}
    foreach interval [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
      if {[lindex $interval 1] > $x0 && [lindex $interval 0] < $x1} {
        lappend intervals $interval
      }
    }
    set edge $x0
    foreach interval [concat [lsort -real -index 0 $intervals] [list [list $x1 $x1]]] {
      lassign $interval from to
      set low [expr {$edge + $site_width}]
      set high [expr {min($from, $x1) - $site_width - $width}]
      if {$high >= $low - 1e-6} {
        set want [expr {min(max($x - $width / 2.0, $low), $high)}]
        set want [expr {$x0 + ceil(($want - $x0) / $site_width - 1e-6) * $site_width}]
        if {$want > $high + 1e-6} {
          set want [expr {$want - $site_width}]
        }
        if {$want >= $low - 1e-6} {
          set straddles 0
          foreach entry $member_regions {
            lassign [lindex $entry 1] rx0 ry0 rx1 ry1
            if {$row_y >= $ry0 - 1e-6 && $row_y + $row_height <= $ry1 + 1e-6} {
              foreach edge_x [list $rx0 $rx1] {
                if {$want < $edge_x - 1e-6 && $want + $width > $edge_x + 1e-6} {
                  set straddles 1
                }
              }
            }
          }
          set cost [expr {abs($want + $width / 2.0 - $x) + $dy}]
          if {!$straddles && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $row_y $want $orient]
          }
        }
      }
      set edge [expr {max($edge, $to)}]
    }
  }
  if {$best eq ""} {
    error [format "no free site near %.2f %.2f um" $x $y]
  }
  dict lappend taken [lindex $best 1] [list [expr {[lindex $best 2] - $site_width}] [expr {[lindex $best 2] + $width + $site_width}]]
  return [lrange $best 1 end]
}

# targets that no placed cell needs are dropped, and every cell that none reaches gets one more
proc reaches {target cell} {
  global reach
  return [expr {hypot([lindex $target 0] - [lindex $cell 0], [lindex $target 1] - [lindex $cell 1]) <= $reach}]
}
set kept {}
foreach target $targets {
  set used 0
  foreach cell $logic_cells {
    if {[reaches $target $cell]} {
      set used 1
      break
    }
  }
  set close 0
  foreach other $kept {
    if {hypot([lindex $target 0] - [lindex $other 0], [lindex $target 1] - [lindex $other 1]) < $pitch / 2.0} {
      set close 1
    }
  }
  if {$used && !$close} {
    lappend kept $target
  }
}
set targets $kept

# scan flops on ungated clock leaves, by the clock port they trace back to
set ungated {}
proc clock_root {net} {
  global ungated
  set name [$net getName]
  if {[dict exists $ungated $name]} {
    return [dict get $ungated $name]
  }
  set root ""
  set ports [$net getBTerms]
  if {[llength $ports] > 0} {
    set root [[lindex $ports 0] getName]
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  dict set ungated $name $root
  return $root
}
# flops that no spare follows in a chain
# A spare flop joins its chain behind another flop, whose output then also drives the spare's scan
# input. Behind the 900 MHz top's verdict_tag[61] register, with the spare 57 um away, that cost
# the output 87 ps. Spares therefore follow no output register and no admission register, and sit
# beside the flop they follow.
proc repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
set avoided {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] eq "INPUT" || [regexp {^scan_} [$port getName]]} {
    continue
  }
  for {set hops 0} {$hops < 20 && $net ne "NULL"} {incr hops} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set avoided [$inst getName] 1
      break
    }
    set net [expr {[repeater $inst] ? [[$inst findITerm A] getNet] : "NULL"}]
  }
}
foreach inst [$block getInsts] {
  if {[admission_register [$inst getName]]} {
    dict set avoided [$inst getName] 1
  }
}
puts "output and admission registers, which no spare follows: [dict size $avoided]"

set chain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [clock_root $clock] ni {clk_core clk_reg} || [dict exists $avoided [$inst getName]]} {
    continue
  }
  set next [scan_join_next [[$inst findITerm QN] getNet]]
  set within [expr {$next ne "NULL" && [[$next getMTerm] getName] eq "SI" && [[[$next getInst] findITerm CLK] getNet] eq $clock}]
  set box [$inst getBBox]
  set hop 0.0
  if {$next ne "NULL"} {
    set next_box [[$next getInst] getBBox]
    set hop [microns [expr {abs([$next_box xMin] - [$box xMin]) + abs([$next_box yMin] - [$box yMin])}]]
  }
  lappend chain_flops [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $within $hop]
}
puts "chained flops that a spare may follow: [llength $chain_flops]"

# the scan enable that a flop's net traces back to through buffers, delay cells and pairs of inverters
proc scan_enable_of {net} {
  set inverted 0
  for {set hops 0} {$hops < 40} {incr hops} {
    foreach port [$net getBTerms] {
      if {[$port getName] eq "scan_en"} {
        return [expr {!$inverted}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName] -> kind]} {
      return 0
    }
    set inverted [expr {$inverted ^ ($kind in {INV CKINV})}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# centres of the spare cells placed so far
proc spare_centres {} {
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend centres [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return $centres
}

# Without ROUTE the groups are placed and connected but not routed, which serves a check on the
# placed database.
set route [expr {[info exists ::env(ROUTE)] && $::env(ROUTE)}]
if {$route} {
  global_route -start_incremental
}
file copy -force $::env(OUT)/scan_chains.txt $::env(CHAINS)

# groups
proc spare_name {group kind} {
  return [format "spare_%02d_%s" $group $kind]
}
set touched {}
set anchors {}
set tried {}
set leaf_spares {}
set spares {}
set report {}
set group 0
set pending $targets
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] target_x target_y
  set pending [lrange $pending 1 end]

  # the flop follows the nearest chained flop, and takes that flop's leaf
  # A flop whose next scan flop is on another leaf is passed over for one up to 15 um further, so
  # that the spare's shift paths stay on its leaf, and a leaf for one up to 10 um further for each
  # spare it has already. The flop goes to the free place nearest the flop it follows, so that its
  # clock and scan wires stay short.
  # A flop whose chain jumps more than 150 um to its next scan input is passed over, since the spare
  # would drive that wire in its place: at the 900 MHz top a spare behind a west-strip register
  # drove a 432 um jump with 80 fF, over the limit of 46 fF.
  set nearest ""
  foreach entry $chain_flops {
    lassign $entry inst x y within hop
    if {$hop > 150.0} {
      continue
    }
    set length [expr {abs($x - $target_x) + abs($y - $target_y) + ($within ? 0.0 : 15.0)}]
    set clock [[$inst findITerm CLK] getNet]
    if {[dict exists $leaf_spares $clock]} {
      set length [expr {$length + 10.0 * [dict get $leaf_spares $clock]}]
    }
    if {[dict exists $anchors [$inst getName]]} {
      continue
    }
    if {$nearest eq "" || $length < [lindex $nearest 1]} {
      set nearest [list $inst $length $x $y]
    }
  }
  lassign $nearest neighbour neighbour_length neighbour_x neighbour_y

  foreach {kind master_name} $group_cells {
    set master [$database findMaster $master_name]
    set inst [odb::dbInst_create $block $master [spare_name $group $kind]]
    if {$kind eq "flop"} {
      lassign [free_place $neighbour_x $neighbour_y [microns [$master getWidth]]] row_y x orient
    } else {
      lassign [free_place $target_x $target_y [microns [$master getWidth]]] row_y x orient
    }
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $row_y]
    $inst setPlacementStatus PLACED
    foreach entry $member_regions {
      lassign $entry region box
      if {[inside [expr {$x + 0.01}] [expr {$row_y + 0.01}] $box]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
    dict set spares $kind $inst
    lappend report [format "%s %s %.3f %.3f" [$inst getName] $master_name $x $row_y]
  }

  # ties
  set high_net [odb::dbNet_create $block [spare_name $group high]]
  set low_net [odb::dbNet_create $block [spare_name $group low]]
  [[dict get $spares tie_high] findITerm H] connect $high_net
  [[dict get $spares tie_low] findITerm L] connect $low_net
  foreach {kind master_name} $group_cells {
    if {$kind in {tie_high tie_low flop}} {
      continue
    }
    foreach iterm [[dict get $spares $kind] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$kind in $held_high ? $high_net : $low_net}]
      }
    }
  }
  dict set touched [$high_net getName] 1
  dict set touched [$low_net getName] 1
  dict for {kind inst} $spares {
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }

  # the flop takes that flop's leaf and scan enable, and joins the leaf's chain
  set flop [dict get $spares flop]
  set leaf [[$neighbour findITerm CLK] getNet]
  dict incr leaf_spares $leaf
  set enable [[$neighbour findITerm SE] getNet]
  if {![scan_enable_of $enable]} {
    error "[$neighbour getName] takes its scan enable from [$enable getName], which scan_en does not drive"
  }
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect $enable
  [$flop findITerm D] connect $low_net
  dict set touched [$leaf getName] 1
  dict set touched [$enable getName] 1
  dict set anchors [$neighbour getName] 1
  foreach name [scan_join $flop $::env(CHAINS) $neighbour] {
    dict set touched $name 1
  }
  set box [$flop getBBox]
  puts [format "group %d for %.1f %.1f um, flop at %.1f %.1f um on %s (%s), beside %s, %.1f um from the group's point" \
    $group $target_x $target_y [microns [$box xMin]] [microns [$box yMin]] [$leaf getName] [clock_root $leaf] \
    [$neighbour getName] [expr {hypot([microns [$box xMin]] - $target_x, [microns [$box yMin]] - $target_y)}]]
  incr group

  # a cell that no group reaches gets the next one, at the free place nearest to it
  if {[llength $pending] == 0} {
    set placed [spare_centres]
    foreach cell $logic_cells {
      set covered 0
      foreach target $placed {
        if {[reaches $target $cell]} {
          set covered 1
          break
        }
      }
      set exempt [dict exists $tried $cell]
      foreach box $keep_out {
        if {[inside {*}$cell $box]} {
          set exempt 1
        }
      }
      if {!$covered && !$exempt && [dict size $tried] >= [llength $targets] / 4} {
        error [format "more than %d groups added for cells that the grid leaves out" [dict size $tried]]
      }
      if {!$covered && !$exempt} {
        puts [format "cell at %.1f %.1f um is %.1f um or more from a group" {*}$cell $reach]
        lappend pending $cell
        dict set tried $cell 1
        break
      }
    }
  }
}

global_connect
check_placement -verbose

puts "spare groups: $group, cells: [llength $report], nets touched: [dict size $touched]"
set handle [open $::env(SPARES).txt w]
puts $handle [join $report \n]
close $handle

# wires of the touched nets are routed anew
if {$route} {
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(SPARES)_drc.rpt -verbose 1 -droute_time_limit 2400
  check_antennas
}

write_db $::env(SPARES).odb
write_def $::env(SPARES).def
