# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 feed the strips and channels through M5 and M6 straps. M7 straps run over the
# whole die, partitions included, and are the top's supply pins. Each partition draws its current
# through its M6 pins, and with M7 straps of a net every 6.4 um the run along those pins to the
# nearest strap cost 9.1 mV (1.30%) at the partitions' middle; every 3.2 um it costs 4.8 mV.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.056 -pitch 3.2 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# the partitions join the M7 straps at their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {kale_partition} -orient {R0} -halo 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
