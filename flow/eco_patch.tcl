set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BASE_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
source $platform_dir/setRC.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).layers.tcl
source $::env(PATCH)

set block [ord::get_db_block]
set database [ord::get_db]
set units [$block getDbUnitsPerMicron]

# the frozen cells, with their placement status
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [$inst getPlacementStatus]
}
# filler cells are placed again by the final stage, and sign-off does not count them as changes
remove_fillers
global_route -start_incremental

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name in the frozen database"
}

# nets of the patch: old ones by name, new ones created once, constants from tie cells
set tie_count 0
proc patch_net {token} {
  global tie_count
  set block [ord::get_db_block]
  set kind [lindex [split $token :] 0]
  set name [string range $token [expr {[string length $kind] + 1}] end]
  if {$kind eq "new"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  if {$name in {1'b0 1'b1}} {
    set master [[ord::get_db] findMaster [expr {$name eq "1'b0" ? "TIELOx1_ASAP7_75t_L" : "TIEHIx1_ASAP7_75t_L"}]]
    set tie [odb::dbInst_create $block $master eco_tie_$tie_count]
    set net [odb::dbNet_create $block eco_tie_net_$tie_count]
    [$tie findITerm [expr {$name eq "1'b0" ? "L" : "H"}]] connect $net
    incr tie_count
    return $net
  }
  return [find_net $name]
}

# names of the database escape the brackets of a bus bit, as the frozen cells' names do
proc database_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

# registers that the changed logic made another inferred type keep the new netlist's name, by
# which the layout is compared with it register by register
foreach entry $eco_renamed {
  lassign $entry old_name new_name
  set inst [$block findInst $old_name]
  if {$inst eq "NULL"} {
    error "no register $old_name"
  }
  set key [$inst getName]
  if {![$inst rename [database_name $new_name]]} {
    error "cannot rename $old_name to $new_name"
  }
  dict set frozen [$inst getName] [dict get $frozen $key]
  dict unset frozen $key
  puts "renamed $old_name to $new_name"
}

# the changed registers' cones
set added {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$database findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  foreach {pin token} $pins {
    [$inst findITerm $pin] connect [patch_net $token]
  }
  lappend added $inst
}
puts "cells of the patch: [llength $added]"

# old nets whose loads take a driver of the patch
# The patch's own cells keep reading the old net, since the new driver is built from it.
set touched {}
foreach entry $eco_substitutions {
  lassign $entry name token
  set old [find_net $name]
  set source [patch_net $token]
  set moved 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $added [$iterm getInst]] < 0} {
      $iterm disconnect
      $iterm connect $source
      incr moved
    }
  }
  foreach bterm [$old getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      error "$name drives port [$bterm getName]; the patch leaves ports alone"
    }
  }
  dict set touched [$old getName] 1
  dict set touched [$source getName] 1
  puts "[$old getName]: $moved loads moved to [$source getName]"
}

proc find_register {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  # the database escapes the brackets of bus bits
  foreach inst [$block getInsts] {
    if {[regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {}] eq $name} {
      return $inst
    }
  }
  error "no register $name in the frozen database"
}

# endpoints that read a new cone
foreach entry $eco_rewires {
  lassign $entry name pin bit token
  set inst [find_register $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm "$pin\[$bit\]"]
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $token]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
  }
}

# loads of a net, through buffers and delay cells
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]] && ![string match clkbuf* [[$iterm getInst] getName]]} {
      lappend found {*}[sinks [[[$iterm getInst] findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# new registers as scan flops
# Each takes a leaf of the clock gate that the synthesized netlist gives it, the leaf whose buffer
# lies nearest the register's cone, and joins the scan chain right after a flop of that leaf.
set scan_flop [$database findMaster SDFHx1_ASAP7_75t_L]
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block $scan_flop [database_name $name]]
  set gate ""
  foreach {pin token} $pins {
    if {[string match clock:* $token]} {
      set gate [string range $token 6 end]
    } else {
      [$inst findITerm $pin] connect [patch_net $token]
    }
  }
  lappend added $inst
  lappend new_registers [list $inst $gate]
}

# first places: each new cell at the middle of the frozen cells it connects to, then five rounds
# of averaging with its new neighbours
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}
set is_new {}
foreach inst $added {
  dict set is_new $inst 1
}
set all_x 0
set all_y 0
set all_count 0
foreach inst $added {
  foreach other [neighbours $inst] {
    if {![dict exists $is_new $other]} {
      lassign [centre $other] x y
      incr all_x $x
      incr all_y $y
      incr all_count
    }
  }
}
if {$all_count == 0} {
  error "the patch touches no frozen cell"
}
set place {}
foreach inst $added {
  dict set place $inst [list [expr {$all_x / $all_count}] [expr {$all_y / $all_count}]]
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $is_new $other]} {
        lassign [dict get $place $other] x y
      } else {
        lassign [centre $other] x y
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count > 0} {
      dict set place $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $place $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# regions of the new cells
# A placement region admits the cells of its group alone, so new cells that joined no group were
# legalized out of the loop cluster, up to 20.4 um from the cells they join (run N7). Each new
# cell joins the group of most of its neighbours, counting the frozen ones and the new ones that
# have already joined a group, round after round until none joins.
set grouped 0
set joined 1
while {$joined > 0} {
  set joined 0
  foreach inst $added {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set votes {}
    set total 0
    foreach other [neighbours $inst] {
      set group [$other getGroup]
      if {[dict exists $is_new $other] && $group eq "NULL"} {
        continue
      }
      incr total
      if {$group ne "NULL"} {
        dict incr votes $group
      }
    }
    dict for {group count} $votes {
      if {2 * $count > $total} {
        $group addInst $inst
        incr joined
      }
    }
  }
  incr grouped $joined
}
puts "new cells in their neighbours' region: $grouped of [llength $added]"


# leaves of a clock gate: the nets below its output that reach registers
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match *DF* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# registers that the new netlist clocks from another gate move to the nearest leaf of that gate
proc gate_leaves {root} {
  set block [ord::get_db_block]
  set gate [$block findInst $root]
  if {$gate ne "NULL"} {
    return [clock_leaves [[$gate findITerm GCLK] getNet]]
  }
  set port [$block findBTerm $root]
  if {$port eq "NULL"} {
    error "no clock gate or port $root"
  }
  return [clock_leaves [$port getNet]]
}
foreach entry $eco_reclocked {
  lassign $entry name root
  set inst [find_register $name]
  lassign [centre $inst] x y
  set nearest NULL
  set distance 1e12
  foreach leaf [gate_leaves $root] {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [centre $driver] leaf_x leaf_y
    set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$length < $distance} {
      set distance $length
      set nearest $leaf
    }
  }
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $nearest
  puts [format "%s moved to leaf %s of %s" $name [$nearest getName] $root]
}

source $::env(FLOW_DIR)/scan_join.tcl
file copy -force $::env(BASE_CHAINS) $::env(OUT)/scan_chains.txt

# New registers spread over the leaves near them. All 16 of trial M5 joined the leaf of the
# stage's own select register, whose clock came 20 ps later, at the start of the loop's worst path.
set leaf_additions {}
foreach entry $new_registers {
  lassign $entry inst gate
  lassign [centre $inst] x y
  set choices {}
  set distance 1e12
  foreach leaf [gate_leaves $gate] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set flop [$iterm getInst]
      if {![string match SDF* [[$flop getMaster] getName]] || [dict exists $is_new $flop] || [string match spare_* [$flop getName]]} {
        continue
      }
      lassign [centre $flop] flop_x flop_y
      set length [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      lappend choices [list $flop $length [$leaf getName]]
      set distance [expr {min($distance, $length)}]
    }
  }
  if {[llength $choices] == 0} {
    error "no scan flop on the leaves of $gate"
  }
  set nearest NULL
  set best {}
  foreach choice $choices {
    lassign $choice flop length leaf_name
    if {$length > $distance + 5 * $units} {
      continue
    }
    set rank [list [expr {[dict exists $leaf_additions $leaf_name] ? [dict get $leaf_additions $leaf_name] : 0}] $length]
    if {$nearest eq "NULL" || [lindex $rank 0] < [lindex $best 0] ||
        ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
      set nearest $flop
      set best $rank
    }
  }
  set distance [lindex $best 1]
  dict incr leaf_additions [[[$nearest findITerm CLK] getNet] getName]
  set leaf [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]

  foreach name [scan_join $inst $::env(OUT)/scan_chains.txt] {
    dict set touched $name 1
  }
  puts [format "%s: leaf %s, beside %s, %.1f um away" [$inst getName] [$leaf getName] [$nearest getName] \
    [expr {$distance / double($units)}]]
}

# logic that the patch left without loads
set removed 0
set pending [dict keys $touched]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend pending [[$iterm getNet] getName]
    }
  }
  puts "removed without loads: [$driver getName] ([$master getName])"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "cells removed: $removed"

# setup of the placed patch, before routing
estimate_parasitics -placement
report_worst_slack -max
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_*]] -format end -group_path_count 5

# legal places for the new cells alone
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    $inst setPlacementStatus [dict get $frozen [$inst getName]]
  }
}
check_placement
global_connect

# wires of every net that the patch touched are routed anew
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "cells added: [llength $added], nets routed anew: $rerouted"
set listing [open $::env(OUT)/eco_cells.txt w]
foreach inst $added {
  puts $listing [$inst getName]
}
close $listing
global_route -end_incremental
detailed_route -output_drc $::env(OUT)/9_route_drc.rpt -verbose 1 -droute_time_limit 2400

write_db $::env(OUT)/9_patch.odb
write_def $::env(OUT)/9_patch.def
