set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT)/9_patch.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
source $::env(FLOW_DIR)/$::env(LEVEL).layers.tcl

set block [ord::get_db_block]

# extracted wires at both corners
foreach corner $corners {
  read_spef -corner $corner $::env(OUT)/9_patch.spef
}
source $::env(FLOW_DIR)/constraints.tcl
report_worst_slack -max
report_worst_slack -min

# setup repair of the patch's own cells
# The frozen cells are locked and marked don't-touch, so that repair sizes and buffers the patch
# alone and moves no frozen cell. Unlocked, the neighbours of its new buffers moved by a site. It
# copies no gate. The weak gates of the rectification point drive the admit's loads, and sizing
# them is most of the repair. A margin of 30 ps keeps what sizing can give: in trials on the
# extracted routes, 0, 10, 20 and 30 ps left the worst slack at +5.1, +9.4, +21.0 and +22.5 ps, and
# 40 ps no more than 30, with no buffer added (see the run record of the late change).
set patch {}
set listing [open $::env(OUT)/eco_cells.txt]
while {[gets $listing name] >= 0} {
  dict set patch $name 1
}
close $listing
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
  if {![dict exists $patch [$inst getName]]} {
    $inst setDoNotTouch 1
    if {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin 30 -skip_gate_cloning -skip_cell_moves
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    incr added
  } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    if {![dict exists $patch $name]} {
      error "repair changed the frozen cell $name"
    }
    lappend changed $inst
  } elseif {![dict exists $patch $name] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
puts "repair: [llength $changed] patch cells added or resized, $added of them added"
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 0]
  }
}
check_placement
global_connect

set listing [open $::env(OUT)/eco_cells.txt a]
foreach inst $changed {
  if {![dict exists $before [$inst getName]]} {
    puts $listing [$inst getName]
  }
}
close $listing

# wires of the changed cells' nets are routed anew
set touched {}
foreach inst $changed {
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
detailed_route -output_drc $::env(OUT)/9_route_drc.rpt -verbose 1 -droute_time_limit 2400

write_db $::env(OUT)/9_route.odb
write_def $::env(OUT)/9_route.def
