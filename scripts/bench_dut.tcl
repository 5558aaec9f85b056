# ----------------------------------------------------------------------
# bench_dut.tcl    netlist bench copy for the design's top
# ----------------------------------------------------------------------

# The netlist benches instantiate tundra_elenc as dut. For another
# design (DESIGN, as the Makefile exports it) a copy in the work folder
# instantiates that top, which has the same ports.
proc bench_for_design {bench work_dir} {
  set top [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "tundra_elenc"}]
  if {$top eq "tundra_elenc"} {
    return $bench
  }

  set channel [open $bench]
  set text    [read $channel]
  close $channel
  if {[regsub -all -line {^(\s*)tundra_elenc dut \($} $text "\\1$top dut (" text] != 1} {
    error "$bench does not instantiate tundra_elenc as dut exactly once"
  }

  set copy    [file join $work_dir [file tail $bench]]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}
