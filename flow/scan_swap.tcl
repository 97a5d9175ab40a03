source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT)/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
# The net is kept even where the netlist leaves the port unread. Its buffer tree is built with the
# clock tree.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# swap every DFFHQN for the SDFH of the same drive and threshold
# The scan flop has two more pins, so the database cannot swap the master in place: each flop is
# made anew under its own name, in its own placement group, on its own nets.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops $inst $drive $vt
  }
}
set swapped 0
foreach {inst drive vt} $flops {
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Reset synchronizers keep their asynchronous flops, which have no scan twin.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master]} {
    puts "not scanned: [$inst getName] ($master)"
  }
}
puts "scan swap: $swapped flops"

# the new flops join the supply nets by the floorplan's rules
global_connect


write_db $::env(OUT)/3_scan.odb
