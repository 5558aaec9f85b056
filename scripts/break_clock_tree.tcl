# ----------------------------------------------------------------------
# break_clock_tree.tcl    one register moved to the clock root
# ----------------------------------------------------------------------

# Run as: CLOCK_DB=in.odb BROKEN_DB=out.odb openroad -exit scripts/break_clock_tree.tcl
# The first scan flop on a leaf of the core_clk tree is clocked from the
# core_clk port instead, so its insertion delay falls to the root's.
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set root  [[$block findBTerm core_clk] getNet]

set moved ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne $root} {
    $clock_pin disconnect
    $clock_pin connect $root
    set moved [$inst getName]
    break
  }
}
if {$moved eq ""} {
  puts "FAIL break: no scan flop off the clock root"
  exit 1
}
write_db $::env(BROKEN_DB)

# the timer's name of the moved pin, for the selftest to look for
set channel [open $::env(BROKEN_DB).pin w]
puts $channel "[string map {\\ {}} $moved]/CLK"
close $channel
puts "break: clock of $moved moved to the core_clk port"
