# ----------------------------------------------------------------------
# break_trial_top.tcl    routed trial top with one bus net off the channel
# ----------------------------------------------------------------------

# Run as: TRIAL_DB=trial_top.odb BROKEN_DB=broken.odb openroad -exit scripts/break_trial_top.tcl
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set m7    [[ord::get_db_tech] findLayer M7]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# frame_bus_0 rerouted straight on M7, 20 um west of its track, where
# the blocks' M7 is not reserved
set net [$block findNet frame_bus_0]
set pin [lindex [[lindex [[$net get1stBTerm] getBPins] 0] getBoxes] 0]
set x   [expr {([$pin xMin] + [$pin xMax]) / 2 - 20 * $dbu}]
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x [$die yMin]
$encoder addPoint $x [$die yMax]
$encoder end
puts [format "frame_bus_0 moved to x %.3f um" [expr {$x / double($dbu)}]]

file mkdir [file dirname $::env(BROKEN_DB)]
write_db $::env(BROKEN_DB)
