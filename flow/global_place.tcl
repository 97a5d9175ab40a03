source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT)/3_scan.odb
source $::env(FLOW_DIR)/constraints.tcl
source $platform_dir/setRC.tcl

# the kit's narrow and weak cells stay out of repairs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
source $::env(FLOW_DIR)/$::env(LEVEL).layers.tcl

# timing-driven placement
# A density of 0.55 leaves the cells room for the tree and repairs, and spreads the logic between
# the loop cluster and the estimators, whose nets pass below the table.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT)/4_gplace.odb
write_def $::env(OUT)/4_gplace.def
write_verilog $::env(OUT)/4_gplace.v
