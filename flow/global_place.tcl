source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT)/3_scan.odb
source $::env(FLOW_DIR)/constraints.tcl
source $platform_dir/setRC.tcl

# the kit's narrow and weak cells stay out of repairs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
source $::env(FLOW_DIR)/$::env(LEVEL).layers.tcl

# channels between the partitions
# At the top the partitions block M1 to M6, so the column channels carry every wire that runs north
# and south between the rows, and the central channel, with the strips, every wire that runs east
# and west. Placed freely, the logic that serves the partitions' pins gathered in those channels
# (runs T2 and T3) and global routing overflowed by 28,000 to 41,000 tracks. During global placement
# only, the channels take cells up to a fifth of their area; the limit then goes, so that detailed
# placement, the tree and the repairs can still put buffers there. The margins keep the end caps
# beside the partitions outside the limit.
set channel_blockages {}
if {$::env(LEVEL) eq "kale_top"} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kale_partition"} {
      set box [$inst getBBox]
      lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  proc channel_limit {x0 y0 x1 y1} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set region [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $units} }]
    return [create_blockage -region $region -max_density 20]
  }
  set reach [expr {20 * $units}]
  foreach a $partitions {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $partitions {
      lassign $b bx0 by0 bx1 by1
      # central channel above a partition of the south row, within its column
      if {$ax0 == $bx0 && $by0 > $ay1 && $by0 - $ay1 < $reach} {
        lappend channel_blockages [channel_limit $ax0 [expr {$ay1 + $units}] $ax1 [expr {$by0 - $units}]]
      }
      # column channel east of a partition, within its row
      if {$ay0 == $by0 && $bx0 > $ax1 && $bx0 - $ax1 < $reach} {
        lappend channel_blockages [channel_limit [expr {$ax1 + 1.5 * $units}] $ay0 [expr {$bx0 - 1.5 * $units}] $ay1]
      }
    }
  }
  puts "channel limits during global placement: [llength $channel_blockages]"
}

# north-east corner of the partition at 900 MHz
# Above and east of the table, the admission pins, the north strip's port registers, the table's
# pins and the estimators' region meet. At 1.111 ns timing-driven placement drew logic there, and
# global routing overflowed by 929 tracks there against 176 in all at 800 MHz. During global
# placement only, cells there take at most 40% of the area.
if {$::env(LEVEL) eq "kale_partition" && $::env(CORE_PERIOD) < 1250} {
  lappend channel_blockages [create_blockage -region {58 86 86 110.16} -max_density 40]
}

# timing-driven placement
# A density of 0.55 leaves the cells room for the tree and repairs, and spreads the logic between
# the loop cluster and the estimators, whose nets pass below the table.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT)/4_gplace.odb
write_def $::env(OUT)/4_gplace.def
write_verilog $::env(OUT)/4_gplace.v
