# ----------------------------------------------------------------------
# scan_trace.tcl    trace the scan chains and write their order
# ----------------------------------------------------------------------

# From each scan_in port the shift path is followed through buffers,
# inverters, lockup latches and the scan_out gate to the next scan
# input, until it reaches a scan_out port. Repair buffers may split a flop's output net, so every
# buffer and inverter below a net is searched and exactly one scan input
# must be found. Each line gives the parity of the inversions ahead of
# the element, so that a bit shifted in at scan_in is held there as its
# inverse when the parity is 1.
proc scan_next {net parity} {
  set found {}
  set pending [list [list $net $parity]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $parity]
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        lappend pending [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan path from [[lindex $item 0] getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# the clock port behind a clock pin's net, through the tree and its gates
proc clock_port {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

proc write_scan_chains {path} {
  set block  [ord::get_db_block]
  set chains {}
  set ports  {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend ports $index
    }
  }
  set file [open $path w]
  puts $file "# chain position kind instance clock parity"
  puts $file "# position: flops from scan_in up to and including this one (a latch takes no shift cycle)"
  puts $file "# parity: inversions between scan_in and the element's scan input, mod 2"
  puts $file "# names are the netlist's, without the escapes of the database"
  set lengths {}
  foreach index [lsort -integer $ports] {
    set net     [[$block findBTerm "scan_in\[$index\]"] getNet]
    set parity  0
    set flops   0
    set latches 0
    set lines   {}
    while 1 {
      lassign [scan_next $net $parity] kind target parity
      if {$kind eq "port"} {
        break
      }
      set clock [clock_port [[$target findITerm CLK] getNet]]
      if {$kind eq "flop"} {
        incr flops
        lappend lines [format "%d %d flop %s %s %d" $index $flops [string map {\\ {}} [$target getName]] $clock $parity]
        set net    [[$target findITerm QN] getNet]
        set parity [expr {1 - $parity}]
      } else {
        incr latches
        lappend lines [format "%d %d latch %s %s %d" $index $flops [string map {\\ {}} [$target getName]] $clock $parity]
        set net [[$target findITerm Q] getNet]
      }
      if {$net eq "NULL"} {
        error "scan chain $index ends at [$target getName]"
      }
    }
    if {$target ne "scan_out\[$index\]"} {
      error "scan chain $index ends at $target"
    }
    puts $file [format "chain %d scan_in\[%d\] scan_out\[%d\] flops %d latches %d inversions_parity %d" \
      $index $index $index $flops $latches $parity]
    foreach line $lines {
      puts $file $line
    }
    lappend lengths $flops
  }
  close $file
  puts "scan chains: [llength $lengths], flops [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], written to $path"
  return $lengths
}
