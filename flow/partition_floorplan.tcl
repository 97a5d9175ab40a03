source $::env(FLOW_DIR)/technology.tcl
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design kale_partition
source $::env(FLOW_DIR)/constraints.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_macro {master name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master in $name, found [llength $found]"
  }
  return [lindex $found 0]
}

# measured area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
}

# outline at 52% with scan and tree
# Each DFFHQN becomes an SDFH one row pitch wider. The clock tree, the scan enable tree and repair
# are allowed 8% of the cell area on top of that.
set utilization 0.52
set tree_allowance 0.08
set scan_growth [expr {[microns [[$db findMaster SDFHx1_ASAP7_75t_L] getWidth]] - [microns [[$db findMaster DFFHQNx1_ASAP7_75t_L] getWidth]]}]
set scan_area [expr {$flops * $scan_growth * 0.27}]
set final_cell_area [expr {($cell_area + $scan_area) * (1.0 + $tree_allowance)}]
set core_area [expr {($final_cell_area + $macro_area) / $utilization}]
set grid 0.54
set measured_side [expr {ceil(sqrt($core_area) / $grid) * $grid}]
set margin 1.08

# frozen outline
# The outline was frozen at RTL freeze from the 800 MHz netlist, which the rule above gave a core of
# 109.08 um. Every grade keeps it, so that the 900 MHz grade drops into the same chip floorplan with
# the same pins; its own netlist measures 109.62 um.
set side 109.08
set die [expr {$side + 2 * $margin}]
puts [format "outline: cells %.1f um2, %d flops, scan %.1f um2, with tree %.1f um2, macros %.1f um2, measured core %.2f um, frozen core %.2f x %.2f um, die %.2f um" \
  $cell_area $flops $scan_area $final_cell_area $macro_area $measured_side $side $side $die]

initialize_floorplan -die_area "0 0 $die $die" -core_area "$margin $margin [expr {$margin + $side}] [expr {$margin + $side}]" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# macros
# Copy C ledgers and the table lie north of the middle, copy R ledgers south. Each pair stands back
# to back, so every pin edge (west in R0, east in MY) faces a channel of 10 to 11 um. Strips of 9 um
# at the north and south edges hold the port registers. The 8.36 um macros step by 155 sites, so
# both of a pair stay on the site grid with 10 nm between them.
set io_strip 9.0
set ledger_height 33.6
set table_height 42.0
set macro_width 8.36
set site_width 0.054
set row_height 0.27
set macro_step [expr {ceil($macro_width / $site_width) * $site_width}]
set west_channel 10.0
set pin_channel 11.0
set north_y [expr {$margin + $side - $io_strip - $ledger_height}]
set table_y [expr {$margin + $side - $io_strip - $table_height}]
set south_y [expr {$margin + $io_strip}]
set pair_1 [expr {$margin + $west_channel}]
set pair_2 [expr {$pair_1 + 2 * $macro_step + $pin_channel}]
set table_x [expr {$pair_2 + 2 * $macro_step + $pin_channel}]

set macro_plan [list \
  u_reclaim_ledger_c_0 $pair_1 $north_y R0 \
  u_reclaim_ledger_c_1 [expr {$pair_1 + $macro_step}] $north_y MY \
  u_charge_ledger_c_0 $pair_2 $north_y R0 \
  u_charge_ledger_c_1 [expr {$pair_2 + $macro_step}] $north_y MY \
  u_charge_ledger_r_0 $pair_1 $south_y R0 \
  u_charge_ledger_r_1 [expr {$pair_1 + $macro_step}] $south_y MY \
  u_reclaim_ledger_r_0 $pair_2 $south_y R0 \
  u_reclaim_ledger_r_1 [expr {$pair_2 + $macro_step}] $south_y MY]
# Rows fix y to 0.27 um steps, and the M4 pins must also land on M4 tracks, which repeat every 2.16 um.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
proc on_grid {inst x y} {
  upvar margin margin site_width site_width row_height row_height track_origin track_origin track_step track_step
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [[lindex [$mterm getMPins] 0] getBBox]
      set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
  set x [expr {$margin + round(($x - $margin) / $site_width) * $site_width}]
  set row [expr {round(($y - $margin) / $row_height)}]
  for {set step 0} {$step < 16} {incr step} {
    foreach candidate [list [expr {$row + $step}] [expr {$row - $step}]] {
      set y [expr {$margin + $candidate * $row_height}]
      set offset [expr {round([dbu [expr {$y + $pin_y}]] - $track_origin) % $track_step}]
      if {$offset == 0} {
        return [list $x $y]
      }
    }
  }
  error "no row puts [$inst getName] on M4 tracks"
}

# M5 tracks against the pins
# The register file's 24 nm pins end 24 nm from its own M4 supply bars. Where an M5 track crosses a
# pin, the router's via there reaches the bar ends, and P8 left 896 markers and six shorts along the
# pin edge of the middle pair. The west pair, whose pins began 18 and 20 nm past an M5 track, routed
# clean, so every macro is moved by whole sites until its pins begin that far past a track.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set pin_track_offset [dbu 0.018]
proc pin_span {inst} {
  global m5_origin m5_step
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      return [list [expr {([$box xMin] - $m5_origin) % $m5_step}] [$box getDX]]
    }
  }
}

# A site moves the pins by 6 nm against the 48 nm track pitch, so eight sites reach every offset.
proc place_clear_of_tracks {inst x y orient} {
  global site_width m5_step pin_track_offset
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  lassign [pin_span $inst] offset pin_width
  set drift [expr {[dbu $site_width] % $m5_step}]
  set reach [expr {($m5_step / $drift + 1) / 2}]
  set best ""
  for {set step -$reach} {$step <= $reach} {incr step} {
    set moved [expr {($offset + $step * $drift) % $m5_step}]
    if {$moved == 0 || $moved + $pin_width >= $m5_step} {
      continue
    }
    set cost [expr {abs($moved - $pin_track_offset) * 100 + abs($step)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $step]
    }
  }
  if {$best eq ""} {
    error "no place keeps the M5 tracks off the pins of [$inst getName]"
  }
  set x [expr {$x + [lindex $best 1] * $site_width}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts [format "%s at %.3f %.3f %s, pins %.3f um past an M5 track" [$inst getName] $x $y $orient [microns [lindex [pin_span $inst] 0]]]
}

foreach {name x y orient} $macro_plan {
  set inst [find_macro fakeregfile_128x64 $name]
  place_clear_of_tracks $inst {*}[on_grid $inst $x $y] $orient
  $inst setPlacementStatus LOCKED
}
set table [find_macro fakeram7_256x32 u_table]
lassign [on_grid $table $table_x $table_y] table_x table_y
place_clear_of_tracks $table $table_x $table_y R0
set table_x [microns [lindex [$table getLocation] 0]]
$table setPlacementStatus LOCKED

# placement regions
# The loop cluster (both decision stages and the allowance counter) is held at the centre of the
# band between the macro rows, the estimators along the east edge.
set loop_pattern {^u_loop[./]}
set estimator_pattern {^u_estimators[./]}
set core_low $margin
set core_high [expr {$margin + $side}]
set centre [expr {$margin + $side / 2.0}]
set band_low [expr {$south_y + $ledger_height + 1.0}]
set band_high [expr {$north_y - 1.0}]

proc members {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Synthesis flattens the logic, so only registers keep their module's name. A gate joins a region
# when every load of its outputs is already in it, which takes in the whole fan-in cone that feeds
# the region's registers alone.
proc with_fanin_logic {cells} {
  foreach inst $cells {
    set member($inst) 1
  }
  set pending $cells
  while {[llength $pending] > 0} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        set master [$driver getMaster]
        if {![$source isOutputSignal] || [info exists member($driver)] || [$master isBlock] || [$master isSequential]} {
          continue
        }
        set inside 1
        foreach output [$driver getITerms] {
          set load_net [$output getNet]
          if {![$output isOutputSignal] || $load_net eq "NULL"} {
            continue
          }
          if {[llength [$load_net getBTerms]] > 0} {
            set inside 0
          }
          foreach load [$load_net getITerms] {
            if {[$load isInputSignal] && ![info exists member([$load getInst])]} {
              set inside 0
            }
          }
        }
        if {$inside} {
          set member($driver) 1
          lappend cells $driver
          lappend pending $driver
        }
      }
    }
  }
  return $cells
}

# area after scan swap, with the placer's padding of one site on each side
proc placed_area {insts} {
  upvar scan_growth scan_growth site_width site_width
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set width [expr {[microns [$master getWidth]] + 2 * $site_width}]
    if {[string match DFFHQN* [$master getName]]} {
      set width [expr {$width + $scan_growth}]
    }
    set area [expr {$area + $width * [microns [$master getHeight]]}]
  }
  return $area
}

# Each region holds its logic as well as its registers. Sized to their registers alone, the
# estimators' gates lay outside their region and every D and Q crossed its west edge, which
# overflowed global routing there by 14,000 tracks.
# The loop cluster ends at the table's keep-out and the estimators start at it, so that neither
# region runs into the table.
set region_density 0.60
set loop_cells [with_fanin_logic [members $loop_pattern]]
set loop_width [expr {max(10.0, [placed_area $loop_cells] / $region_density / ($band_high - $band_low))}]
set loop_east [expr {min($centre + $loop_width / 2.0, $table_x - 1.0)}]
set estimator_cells [with_fanin_logic [members $estimator_pattern]]
set estimator_west [expr {$table_x + $macro_width + 1.0}]
set regions [list \
  loop $loop_cells [expr {$loop_east - $loop_width}] $band_low $loop_east $band_high \
  estimators $estimator_cells $estimator_west $core_low $core_high $core_high]
foreach {name cells x1 y1 x2 y2} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, %.0f um2 placed, in %.1f to %.1f, %.1f to %.1f um, density %.2f" $name [llength $cells] \
    [placed_area $cells] $x1 $x2 $y1 $y2 [expr {[placed_area $cells] / ($x2 - $x1) / ($y2 - $y1)}]]
}

source $::env(FLOW_DIR)/partition_pins.tcl

# taps and macro keep-outs
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 1.0 -halo_width_y 1.08

source $::env(FLOW_DIR)/partition_grid.tcl

source $::env(FLOW_DIR)/kale_partition.layers.tcl

write_db $::env(OUT)/2_floorplan.odb
write_def $::env(OUT)/2_floorplan.def
