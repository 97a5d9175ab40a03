set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT)/6_dplace.odb
source $::env(FLOW_DIR)/constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
source $::env(FLOW_DIR)/$::env(LEVEL).layers.tcl

# clock wires on M5
# The platform estimates every clock wire at 51 ohm/um. The tree is routed on M4 to M6, and M5's
# 19 ohm/um is the nearer figure.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_net [$block findNet clk_core]

# memory clock pins leave the tree
# The tree builder would give the ledgers and the table a tree of their own, clocked well ahead of
# the registers around them, and hold repair would then pad every macro input. Their clock pins are
# taken off the clock here and joined to the register tree once it is built.
# At the top, the partitions' clock pins leave it too and get a trunk of their own.
set memory_clock_pins {}
set partition_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "kale_partition"} {
    lappend partition_clock_pins $iterm
  } elseif {[$master isBlock]} {
    lappend memory_clock_pins $iterm
  }
}
foreach iterm [concat $memory_clock_pins $partition_clock_pins] {
  $iterm disconnect
}
puts "memory clock pins taken off the tree: [llength $memory_clock_pins]"
puts "partition clock pins taken off the tree: [llength $partition_clock_pins]"

# register tree
# The skew bound keeps the port registers inside the sign-off window around their mean. The slew
# limit at the clock pins is 60 ps at TT, and an aim of 50 ps at SS gave up to 63 after routing.
clock_tree_synthesis -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -max_skew 60 -max_slew 40 -no_inverters

# leaf buffers beside their registers
# Behind a clock gate the tree builder leaves the leaf buffer beside the gate. An estimator's source
# map lies in a column of 40 um along the east edge, up to 35 um from that buffer, and its clock pins
# saw 63 ps at TT. Each leaf buffer more than 10 um from the middle of its loads is moved there.
# The estimators' registers stand in a placement region that admits its own cells alone, and the
# legalizer took their leaf buffers back out of it, up to 55 um. A moved leaf buffer therefore joins
# the group of its loads.
set moved_leaves 0
set grouped_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
      if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        set leaf 0
      }
    }
  }
  if {!$leaf || [llength $loads] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set groups {}
  foreach load $loads {
    set box [$load getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict incr groups [$load getGroup]
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  lassign [$inst getLocation] x y
  if {abs($centre_x - $x) + abs($centre_y - $y) > 10 * [$block getDbUnitsPerMicron]} {
    $inst setLocation $centre_x $centre_y
    incr moved_leaves
    if {[dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne "NULL" && [$inst getGroup] eq "NULL"} {
      [lindex [dict keys $groups] 0] addInst $inst
      incr grouped_leaves
    }
  }
}
puts "leaf buffers moved to their loads: $moved_leaves, $grouped_leaves of them into their loads' region"
detailed_placement

# nets of the ungated tree, with their drivers' places
proc ungated_tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found [list [$output getNet] {*}[$inst getLocation]]
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

# leaves of the ungated tree
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set leaf_buffers {}
foreach entry [ungated_tree_nets $clock_net] {
  set net [lindex $entry 0]
  if {[is_leaf $net]} {
    lappend leaf_buffers [[$net getFirstOutput] getInst]
  }
}
if {[llength $leaf_buffers] == 0} {
  error "no ungated leaf in the clk_core tree"
}

# memories hang on the register tree
# Each macro gets a strong buffer of its own beside its clock pins, fed from the branch of the nearest
# leaf, so that its 25 fF clock pins load no leaf and its edge comes close to the registers'.
set memory_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set memory_count 0
foreach macro [lsort -unique [lmap iterm $memory_clock_pins {$iterm getInst}]] {
  set pins {}
  foreach iterm $memory_clock_pins {
    if {[$iterm getInst] eq $macro} {
      lappend pins $iterm
    }
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set distance 1e12
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$length < $distance} {
      set distance $length
      set nearest $leaf
    }
  }
  set outline [$macro getBBox]
  set gap [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set buffer_x [expr {[$outline xMin] - $gap}]
  } else {
    set buffer_x [expr {[$outline xMax] + $gap}]
  }
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$memory_count]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set memory_net [odb::dbNet_create $block clknet_memory_$memory_count]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $memory_net
  foreach iterm $pins {
    $iterm connect $memory_net
  }
  puts [format "%s: %d clock pins on %s, beside leaf %s at %.1f um" [$macro getName] [llength $pins] \
    [$buffer getName] [$nearest getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  incr memory_count
}

# scan chains in clock tree order
# Stitched by location, neighbours in a chain sat on different leaves, and 3,842 of the 4,627 delay
# cells that hold repair took here padded shift paths. The chains follow the tree before any repair.
source $::env(FLOW_DIR)/scan_order.tcl

# constraints with the tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
estimate_parasitics -placement

if {[llength $partition_clock_pins] > 0} {
  source $::env(FLOW_DIR)/top_clock_trunk.tcl
}
global_connect

puts "tree as built"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

# input ports
# Every input that switches gets a buffer of its own beside its pin, as sign-off asks; 19 inputs
# still met logic directly after placement.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L

# output ports of the top
# The partitions' scan outputs reach the top's ports straight from a partition pin, and repair
# left two of them without a buffer once the chains were ordered by clock leaf.
if {$::env(LEVEL) eq "kale_top"} {
  buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_L
}

# setup with the tree
# The placement's 40 ps margin stays, for routing and for the late change inside the loop.
repair_timing -setup -setup_margin 40

# hold at both corners, the fast one binding
# A shift path from QN to SI needs a delay cell only where its chain passes from one clock leaf to
# the next, since the chains follow the tree. The kit's delay cells are freed for this repair alone,
# and hold keeps 5 ps for flat timing at the top.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use $delay_cells
source $::env(FLOW_DIR)/hold_cells.tcl
detailed_placement
check_placement -verbose

# scan enable tree
# scan_en reaches every scan flop and clock gate through the buffer tree of the placement's repair.
set scan_loads 0
set scan_buffers 0
set pending [list [$block findNet scan_en]]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr scan_buffers
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      incr scan_loads
    }
  }
}
puts "scan enable tree: $scan_buffers buffers, $scan_loads loads"

# tree and timing after repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $corners {
  puts "corner $corner"
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
  report_clock_latency -corner $corner
}
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -format end

write_db $::env(OUT)/7_cts.odb
write_def $::env(OUT)/7_cts.def
