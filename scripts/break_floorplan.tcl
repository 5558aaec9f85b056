# ----------------------------------------------------------------------
# break_floorplan.tcl    faulty floorplan for the check's own test
# ----------------------------------------------------------------------

# Moves the prediction store 30 um west and the src_valid pin to the
# east edge, so that the floorplan check must fail.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[string match {*u_pred_ram[./]*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 30 * $dbu}] $y
    $inst setPlacementStatus LOCKED
  }
}

set pin [lindex [[$block findBTerm src_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set die [$block getDieArea]
odb::dbBox_destroy $box
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]

write_db $::env(BROKEN_DB)
