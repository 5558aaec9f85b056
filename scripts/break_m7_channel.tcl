# ----------------------------------------------------------------------
# break_m7_channel.tcl    routed database with one M7 wire in the channel
# ----------------------------------------------------------------------

# Run as: CHECK_DB=routed.odb BROKEN_DB=broken.odb openroad -exit scripts/break_m7_channel.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set m7    [[ord::get_db_tech] findLayer M7]
set die   [$block getDieArea]

# one vertical M7 wire at the middle of the die, on a net of its own
set x [expr {[$die xMin] + [$die dx] / 2}]
set x [expr {16 + 64 * round(($x - 16) / 64.0)}]
set net  [odb::dbNet_create $block m7_channel_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x [expr {[$die yMin] + [$die dy] / 4}]
$encoder addPoint $x [expr {[$die yMin] + [$die dy] / 2}]
$encoder end

file mkdir [file dirname $::env(BROKEN_DB)]
write_db $::env(BROKEN_DB)
