# port edges
# Charge, verdict and the pool interface enter from the north, reclaim from the south, and
# configuration, reset, scan and clock from the west. Charge and verdict sit above the centre
# channel that leads to the loop cluster and the table.
set die_box [$block getDieArea]
set die_width [microns [$die_box xMax]]
set die_height [microns [$die_box yMax]]
set admission_west [expr {$pair_2 - 6.0}]
set admission_east [expr {$table_x + $macro_width}]

set_io_pin_constraint -pin_names [get_ports {charge_* verdict_*}] -region top:${admission_west}-${admission_east}
set_io_pin_constraint -pin_names [get_ports {pool_*}] -region top:*
set_io_pin_constraint -pin_names [get_ports {reclaim_*}] -region bottom:${admission_west}-${admission_east}
set_io_pin_constraint -pin_names [get_ports {cfg_* init_done rst_core_n scan_*}] -region left:*

# the clock enters at the middle of the west edge, where the top's branch arrives
place_pin -pin_name clk_core -layer M4 -location "0 [expr {$die_height / 2.0}]" -force_to_die_boundary

if {[info exists ::env(PIN_REFERENCE)]} {
  source $::env(FLOW_DIR)/reference_pins.tcl
} else {
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
}
