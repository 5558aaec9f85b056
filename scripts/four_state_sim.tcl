# ----------------------------------------------------------------------
# four_state_sim.tcl    unknown control outputs after reset, Icarus
# ----------------------------------------------------------------------

# Run as: tclsh scripts/four_state_sim.tcl NETLIST WORK_DIR MODEL_FILE...
# The models are the macro models and the cell models that checks.mk
# renames from the platform's RVT files.
source [file join [file dirname [info script]] bench_dut.tcl]

proc fail {message} {
  puts "FAIL four_state $message"
  exit 1
}

# A script error is a failure of the check as well.
proc main {argv} {
  if {[llength $argv] < 3} {
    fail "usage: four_state_sim.tcl NETLIST WORK_DIR MODEL_FILE..."
  }
  lassign $argv netlist work_dir
  set models [lrange $argv 2 end]

  foreach file [list $netlist tb/four_state_tb.v {*}$models] {
    if {![file readable $file]} {
      fail "missing $file"
    }
  }
  file mkdir $work_dir
  set bench   [bench_for_design tb/four_state_tb.v $work_dir]
  set image   [file join $work_dir four_state.vvp]
  set sim_log [file join $work_dir four_state.log]
  file delete -force $image $sim_log

  # ----------------------------------------------------------------------
  # compile and run
  # ----------------------------------------------------------------------
  # The cell models carry specify paths on the set-reset flops that Icarus
  # only warns about, so its exit code alone decides.
  if {[catch {exec iverilog -g2012 -o $image -s four_state_tb \
                $bench {*}$models $netlist \
                > [file join $work_dir compile.log] 2>@1} message]} {
    fail "iverilog failed on $netlist, see $work_dir/compile.log"
  }
  if {[catch {exec vvp -n $image > $sim_log 2>@1} message]} {
    fail "vvp failed on $netlist, see $sim_log"
  }

  # ----------------------------------------------------------------------
  # result
  # ----------------------------------------------------------------------
  set channel [open $sim_log]
  set lines   [split [read $channel] "\n"]
  close $channel

  set unknown_names {}
  set result ""
  foreach line $lines {
    if {[regexp {^UNKNOWN(.*)$} $line -> names]} {
      set unknown_names [string trim $names]
    }
    if {[string match "RESULT *" $line]} {
      set result $line
    }
  }
  if {![regexp {samples=(\d+) unknown=(\d+) first_unknown_ps=(-?\d+) check_from_pclk=(\d+)} \
          $result -> samples unknown first_ps check_from]} {
    fail "no result line in $sim_log"
  }
  if {$samples == 0} {
    fail "no sample taken"
  }

  set figures "unknown=$unknown samples=$samples from=${check_from}_pclk_cycles netlist=[file tail $netlist]"
  if {$unknown > 0} {
    fail "$figures first_at=${first_ps}ps outputs: $unknown_names"
  }
  puts "PASS four_state $figures"
}

if {[catch {main $argv} message]} {
  fail "script error: $message"
}
