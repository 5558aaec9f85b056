# ----------------------------------------------------------------------
# scan_shift_sim.tcl    shift through every scan chain, Icarus
# ----------------------------------------------------------------------

# Run as: tclsh scripts/scan_shift_sim.tcl NETLIST CHAIN_FILE WORK_DIR MODEL_FILE...
source [file join [file dirname [info script]] bench_dut.tcl]

proc fail {message} {
  puts "FAIL scan_shift $message"
  exit 1
}

# A script error is a failure of the check as well.
proc main {argv} {
  if {[llength $argv] < 4} {
    fail "usage: scan_shift_sim.tcl NETLIST CHAIN_FILE WORK_DIR MODEL_FILE..."
  }
  lassign $argv netlist chain_file work_dir
  set models [lrange $argv 3 end]

  foreach file [list $netlist $chain_file tb/scan_shift_tb.sv {*}$models] {
    if {![file readable $file]} {
      fail "missing $file"
    }
  }
  file mkdir $work_dir

  # ----------------------------------------------------------------------
  # chain file
  # ----------------------------------------------------------------------
  # A chain line gives the flop and latch counts and the parity at
  # scan_out, and each element line its position and the parity ahead of
  # its scan input. Flop names are the database's, with escaped brackets.
  set chain_count 16
  set chains      {}
  set elements    {}
  set flop_chain  {}
  set channel [open $chain_file]
  set number 0
  set chain  -1
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) latches (\d+) inversions_parity ([01])$} \
           $line -> chain in out flops latches parity]} {
      if {$in != $chain || $out != $chain || [dict exists $chains $chain]} {
        fail "$chain_file:$number: chain $chain is not on its own scan_in and scan_out"
      }
      dict set chains $chain [dict create flops $flops latches $latches parity $parity]
      dict set elements $chain {}
      continue
    }
    if {[regexp {^(\d+) (\d+) (flop|latch) (\S+) (\S+) ([01])$} $line -> index position kind name clock parity]} {
      if {$index != $chain} {
        fail "$chain_file:$number: element of chain $index under chain $chain"
      }
      set name [string map {\\[ [ \\] ]} $name]
      dict lappend elements $chain [list $kind $position $name $parity]
      if {$kind eq "flop"} {
        if {[dict exists $flop_chain $name]} {
          fail "$chain_file:$number: $name stands on two chains"
        }
        dict set flop_chain $name $chain
      }
      continue
    }
    fail "$chain_file:$number: unreadable line: $line"
  }
  close $channel

  if {[dict size $chains] != $chain_count} {
    fail "$chain_file gives [dict size $chains] chains, not $chain_count"
  }

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $chains $chain]} {
      fail "$chain_file has no chain $chain"
    }
    set flops   0
    set latches 0
    foreach element [dict get $elements $chain] {
      lassign $element kind position
      if {$kind eq "flop"} {
        incr flops
        if {$position != $flops} {
          fail "chain $chain: flop $flops stands at position $position"
        }
      } else {
        incr latches
      }
    }
    if {$flops != [dict get $chains $chain flops] || $latches != [dict get $chains $chain latches]} {
      fail "chain $chain lists $flops flops and $latches latches against its count"
    }
    if {$flops == 0} {
      fail "chain $chain is empty"
    }
    lappend lengths $flops
  }

  # ----------------------------------------------------------------------
  # netlist scan flops
  # ----------------------------------------------------------------------
  # Every scan flop of the netlist must stand on a chain.
  set netlist_flops {}
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*SDFH\w+\s+\\?(\S+)\s*\(} $line -> name]} {
      dict set netlist_flops $name 1
    }
  }
  close $channel

  set missing {}
  dict for {name chain} $flop_chain {
    if {![dict exists $netlist_flops $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] chain flops are no scan flops of $netlist, first [lindex $missing 0]"
  }
  set unchained [expr {[dict size $netlist_flops] - [dict size $flop_chain]}]
  if {$unchained > 0} {
    fail "$unchained scan flops of $netlist stand on no chain"
  }

  # ----------------------------------------------------------------------
  # testbench include
  # ----------------------------------------------------------------------
  proc reference {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
      return "dut.$name.QN"
    }
    return "dut.\\$name .QN"
  }

  set include [open [file join $work_dir scan_chains.svh] w]
  puts $include "localparam integer CHAINS     = $chain_count;"
  puts $include "localparam integer FLOPS      = [dict size $flop_chain];"
  puts $include "localparam integer MIN_LENGTH = [tcl::mathfunc::min {*}$lengths];"
  puts $include "localparam integer MAX_LENGTH = [tcl::mathfunc::max {*}$lengths];"
  puts $include ""
  foreach {function key} {chain_length flops chain_parity parity} {
    puts $include "function integer ${function}(input integer chain);"
    puts $include "  case (chain)"
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      puts $include "    $chain: $function = [dict get $chains $chain $key];"
    }
    puts $include "    default: $function = 0;"
    puts $include "  endcase"
    puts $include "endfunction"
    puts $include ""
  }
  puts $include "task check_flops;"
  puts $include "  begin"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach element [dict get $elements $chain] {
      lassign $element kind position name parity
      if {$kind eq "flop"} {
        puts $include "    check_flop($chain, $position, $parity, [reference $name]);"
      }
    }
  }
  puts $include "  end"
  puts $include "endtask"
  close $include

  # ----------------------------------------------------------------------
  # compile and run
  # ----------------------------------------------------------------------
  set bench   [bench_for_design tb/scan_shift_tb.sv $work_dir]
  set image   [file join $work_dir scan_shift.vvp]
  set sim_log [file join $work_dir scan_shift.log]
  file delete -force $image $sim_log
  if {[catch {exec iverilog -g2012 -I $work_dir -o $image -s scan_shift_tb \
                $bench {*}$models $netlist \
                > [file join $work_dir compile.log] 2>@1}]} {
    fail "iverilog failed on $netlist, see $work_dir/compile.log"
  }
  if {[catch {exec vvp -n $image > $sim_log 2>@1}]} {
    fail "vvp failed on $netlist, see $sim_log"
  }

  # ----------------------------------------------------------------------
  # result
  # ----------------------------------------------------------------------
  set channel [open $sim_log]
  set log [read $channel]
  close $channel
  if {![regexp -line {^RESULT chains=(\d+) flops=(\d+) min_length=(\d+) max_length=(\d+) out_checked=(\d+) out_errors=(\d+) flop_checked=(\d+) flop_errors=(\d+)$} \
          $log -> chains_run flops min_length max_length out_checked out_errors flop_checked flop_errors]} {
    fail "no result line in $sim_log"
  }

  set figures "chains=$chains_run flops=$flops length=$min_length..$max_length out_errors=$out_errors/$out_checked flop_errors=$flop_errors/$flop_checked netlist=[file tail $netlist]"
  if {$out_checked == 0 || $flop_checked != 16 * $flops} {
    fail "$figures: not every chain and flop was checked"
  }
  if {$out_errors > 0 || $flop_errors > 0} {
    set first [lindex [regexp -all -inline -line {^(?:OUT|FLOP) .*$} $log] 0]
    fail "$figures: $first"
  }
  puts "PASS scan_shift $figures"
}

if {[catch {main $argv} message]} {
  fail "script error: $message"
}
