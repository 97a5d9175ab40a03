source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BASE_DB)
source $::env(PATCH)

set block [ord::get_db_block]

proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no [string tolower $kind] $name in the base layout"
}

proc patch_net {name} {
  set block [ord::get_db_block]
  if {[string match new:* $name]} {
    set name [string range $name 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  return [find_object Net $name]
}

# connections
# Only spare cells gain or lose pins on new nets; the layout's own cells keep their places and
# sizes, and only the pins that the fix moves change nets.
set cells_used {}
foreach {name pin net_name} $metal_edits {
  set inst [find_object Inst $name]
  set iterm [$inst findITerm $pin]
  if {![string match spare_* $name] && ![$iterm isInputSignal]} {
    error "$name/$pin is not an input that the fix may move"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [patch_net $net_name]
  $inst setDoNotTouch $held
  if {[string match spare_* $name]} {
    dict set cells_used $name [[$inst getMaster] getName]
  }
}
dict for {name master} $cells_used {
  puts "spare used: $name $master"
}

# the fix's nets lose their wires, which the routing stage draws anew
set nets {}
foreach name $metal_nets {
  set net [patch_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend nets [$net getName]
}
puts "spare cells used: [dict size $cells_used], nets routed anew: [llength $nets]"
set handle [open $::env(OUT)/12_metal_nets.txt w]
puts $handle [join $nets \n]
close $handle

write_def $::env(OUT)/12_metal.def
