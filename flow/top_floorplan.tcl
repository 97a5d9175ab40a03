source $::env(FLOW_DIR)/technology.tcl
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design kale_top
source $::env(FLOW_DIR)/constraints.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# two rows of four partitions
# Column k holds partition 2k in the north row and 2k+1 in the south row. The strips and channels
# stay under 12 um: the north strip holds the admission registers and the pool accountant, the
# south strip the reclaim registers, the west strip the register port, clocks, resets and scan.
# Partition corners step by 0.432 um in x and 2.16 um in y, so that the partitions' M4 and M5
# pins fall on the top's tracks.
set partition_master [$db findMaster kale_partition]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set x_step 0.432
set y_step 2.16
set margin 1.08
set west_strip 11.0
set east_strip 6.0
set north_strip 11.5
set south_strip 8.0
set column_channel 10.0
set row_channel 11.0

set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [snap [expr {$west_strip + $column * ($partition_width + $column_channel)}] $x_step]
}
set south_row_y [snap $south_strip $y_step]
set north_row_y [snap [expr {$south_row_y + $partition_height + $row_channel}] $y_step]
set die_width [snap [expr {[lindex $column_x 3] + $partition_width + $east_strip}] 0.054]
set die_height [snap [expr {$north_row_y + $partition_height + $north_strip}] 0.27]
set core_width [expr {floor(($die_width - 2 * $margin) / 0.054) * 0.054}]
set core_height [expr {floor(($die_height - 2 * $margin) / 0.27) * 0.27}]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

for {set column 0} {$column < 4} {incr column} {
  foreach partition [list [expr {2 * $column}] [expr {2 * $column + 1}]] y [list $north_row_y $south_row_y] {
    set inst [$block findInst u_partition_$partition]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "kale_partition"} {
      error "no kale_partition named u_partition_$partition"
    }
    place_macro -macro_name u_partition_$partition -location "[lindex $column_x $column] $y" -orientation R0 -exact
    $inst setPlacementStatus LOCKED
  }
}
puts [format "top: die %.2f x %.2f um, partitions at x %s, rows at y %.2f and %.2f" $die_width $die_height $column_x $south_row_y $north_row_y]

source $::env(FLOW_DIR)/top_pins.tcl

# taps and keep-outs around the partitions
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 1.0 -halo_width_y 1.08

source $::env(FLOW_DIR)/top_grid.tcl
source $::env(FLOW_DIR)/kale_top.layers.tcl

write_db $::env(OUT)/2_floorplan.odb
write_def $::env(OUT)/2_floorplan.def
