read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a turned ledger, and a ledger pushed against the table's pins

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *u_reclaim_ledger_c_0* $name]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus LOCKED
  }
  if {[string match *u_charge_ledger_c_1* $name]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round(6.48 * $dbu)}] $y
    $inst setPlacementStatus LOCKED
    set ledger_box [$inst getBBox]
  }
}

# an admission pin on the south edge
set pin [lindex [[$block findBTerm charge_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [expr {[$box xMax] - $x}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height

# a scan flop in a keep-out, cut out of its chain
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$ledger_box xMax] + $dbu / 4}] [$ledger_box yMin]
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(BAD_DB)
