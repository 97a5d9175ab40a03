read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]

# LVT logic cells turned SLVT until the share reaches 27%, above the base limit and below 28%
set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $name -> base] && ![string match SDF* $name]} {
    lappend candidates $inst $base
  }
}
set wanted [expr {int(ceil(0.27 * $cells)) - $slvt}]
set swapped 0
foreach {inst base} $candidates {
  if {$swapped >= $wanted} {
    break
  }
  set master [$db findMaster ${base}_ASAP7_75t_SL]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "turned $swapped of $cells cells to SLVT"
write_db $::env(BAD_DB)
