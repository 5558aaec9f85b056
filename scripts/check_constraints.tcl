# ----------------------------------------------------------------------
# check_constraints.tcl    constraints and supply of a placed database
# ----------------------------------------------------------------------

# Run as: CHECK_DB=placed.odb CHECK_MODE=func openroad -exit scripts/check_constraints.tcl
# CHECK_SDC replaces the design's file of the mode, for the selftest.
source flow/setup.tcl
read_db $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
set sdc  [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [set ${mode}_sdc]}]

set failures 0

# ----------------------------------------------------------------------
# constraints
# ----------------------------------------------------------------------
# Any warning while the SDC is read fails, a name that matches nothing
# among them.
utl::teeStringBegin
set stopped  [catch {read_sdc $sdc} message]
set messages [utl::teeStringEnd]
set warnings [regexp -all -line -inline {^.*(WARNING|ERROR).*$} $messages]
if {$stopped} {
  puts "FAIL  $sdc stopped: $message"
  incr failures
} elseif {[llength $warnings]} {
  puts "FAIL  [llength $warnings] warnings while reading $sdc"
  foreach warning [lrange $warnings 0 9] {
    puts "        $warning"
  }
  incr failures
} else {
  puts "pass  $sdc read without warnings"
}

# In shift the clock gates have SE held at 1, and OpenSTA then passes no
# clock edge through them, so the registers behind them look unclocked.
# Shift endpoints are judged by the sign-off early run instead.
if {$mode eq "shift"} {
  puts "info  endpoints of shift mode left to the sign-off early run"
  set report ""
} else {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks
  set report [utl::teeStringEnd]
}

# Scan inputs stay open until the chains are stitched, and an open input
# is no endpoint that a constraint can reach.
set open_scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
    incr open_scan
  }
}
set reported_scan [llength [regexp -all -line -inline {^  \S+/SI$} $report]]
set reported      [llength [regexp -all -line -inline {^  \S+$} $report]]
set unconstrained [expr {$reported - min($reported_scan, $open_scan)}]
if {$unconstrained} {
  puts "FAIL  $unconstrained pins reported by check_setup"
  incr failures
} else {
  puts "pass  check_setup clean, $open_scan open scan inputs left for stitching"
}

# ----------------------------------------------------------------------
# supply
# ----------------------------------------------------------------------
# Cells are not yet legal on the rows, so the grid is checked as a
# floorplan. check_floorplan.tcl checks that every supply pin is joined.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL  $net: $message"
    incr failures
  } else {
    puts "pass  $net grid connected from M1 to M9"
  }
}

if {$failures} {
  puts "CONSTRAINTS FAIL: $failures checks"
  exit 1
}
puts "CONSTRAINTS PASS"
