# admission and reclaim buses by partition
# Partition p's buses sit above (admission) or below (reclaim) its own column, partition 2k on the
# west half and 2k+1 on the east half, so the buses run in partition order from west to east.
proc bus_bits {fields partition} {
  set names {}
  foreach {field width} $fields {
    for {set bit [expr {$partition * $width}]} {$bit < ($partition + 1) * $width} {incr bit} {
      lappend names "$field\[$bit\]"
    }
  }
  return $names
}

set admission {charge_valid 1 charge_queue 8 charge_cells 8 charge_source 5 charge_tag 8 verdict_valid 1 verdict_tag 8 verdict_admit 1 verdict_borrowed 1}
set reclaim {reclaim_valid 1 reclaim_queue 8 reclaim_cells 8}
for {set partition 0} {$partition < 8} {incr partition} {
  set column [expr {$partition / 2}]
  set west [expr {[lindex $column_x $column] + ($partition % 2) * $partition_width / 2.0 + 2.0}]
  set east [expr {$west + $partition_width / 2.0 - 4.0}]
  set_io_pin_constraint -pin_names [bus_bits $admission $partition] -region top:${west}-${east}
  set_io_pin_constraint -pin_names [bus_bits $reclaim $partition] -region bottom:${west}-${east}
}

# pool status goes to the ingress pipelines with the admission buses
set_io_pin_constraint -pin_names [get_ports {pool_*}] -region top:*
set_io_pin_constraint -pin_names [get_ports {reg_* clk_reg rst_core_n rst_reg_n scan_*}] -region left:*

# The core clock enters at the middle of the north edge, between the buses of partitions 3 and 4,
# above the channel that leads its trunk to the central channel.
set clock_x [expr {([lindex $column_x 1] + $partition_width + [lindex $column_x 2]) / 2.0}]
place_pin -pin_name clk_core -layer M5 -location "$clock_x $die_height" -force_to_die_boundary

if {[info exists ::env(PIN_REFERENCE)]} {
  source $::env(FLOW_DIR)/reference_pins.tcl
} else {
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
}
