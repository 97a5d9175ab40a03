source $::env(FLOW_DIR)/technology.tcl
read_def $::env(OUT)/12_metal.def

set block [ord::get_db_block]

# held wiring
# Every net that the fix leaves alone becomes a special net with its wires as special wires, so
# that the router keeps off it and moves none of it. The router otherwise moves neighbours and
# clock trunks to make way.
set handle [open $::env(OUT)/12_metal_nets.txt]
set routed {}
foreach name [split [string trim [read $handle]] \n] {
  dict set routed $name 1
}
close $handle
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || [dict exists $routed [$net getName]] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "nets held: $held, nets routed: [dict size $routed]"

# the fix's nets stay below the held layers
set_routing_layers -signal $::env(METAL_LAYERS)
global_route
detailed_route -output_drc $::env(OUT)/12_metal_drc.rpt -verbose 1 -droute_time_limit 1200 -bottom_routing_layer M2 -top_routing_layer [lindex [split $::env(METAL_LAYERS) -] 1]

# violations on the fix's nets, and the spare cells beside them, which the next try passes over
set handle [open $::env(OUT)/12_metal_drc.rpt]
set faults {}
set sources {}
foreach line [split [read $handle] \n] {
  if {[regexp {srcs:(.*)$} $line -> words]} {
    set sources [regexp -all -inline {net:(\S+)} $words]
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    foreach {match net} $sources {
      if {[dict exists $routed $net]} {
        lappend faults [list $net $x0 $y0 $x1 $y1]
        break
      }
    }
    set sources {}
  }
}
close $handle
set units [$block getDbUnitsPerMicron]
set beside {}
foreach fault $faults {
  lassign $fault net x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] / double($units) > $x0 - 2.0 && [$box xMin] / double($units) < $x1 + 2.0 &&
        [$box yMax] / double($units) > $y0 - 2.0 && [$box yMin] / double($units) < $y1 + 2.0} {
      dict set beside [$inst getName] 1
    }
  }
}
set handle [open $::env(OUT)/12_metal_faults.txt w]
puts $handle [join [dict keys $beside] \n]
close $handle
if {[llength $faults] > 0} {
  puts "violations on the fix's nets: [llength $faults], beside [join [dict keys $beside] {, }]"
  exit 3
}

write_def $::env(OUT)/12_metal_routed.def
