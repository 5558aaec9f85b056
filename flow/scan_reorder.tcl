# ----------------------------------------------------------------------
# scan_reorder.tcl    order each scan chain by clock tree leaf
# ----------------------------------------------------------------------

# Sourced by cts.tcl once the tree is built, before any repair. The
# chains were stitched by location before the tree existed, so only a
# quarter of the hops from one flop to the next stayed on one leaf net
# (run 06: 2,241 of 9,374). A hop between leaves carries the skew of two
# tree branches, early and late derates on each, into the scan input's
# hold check at FF; a hop inside one leaf carries only that leaf's wire.
#
# Each chain keeps its flops, its length, its ports and its lockup
# latches. Between two fixed elements (the scan_in buffer, a lockup
# latch or the scan_out gate) the flops form a segment on one clock.
# Within a segment the flops are taken leaf by leaf, the leaves in the
# order in which the chain first reached them and the flops of a leaf in
# their order along the chain, so the chain still runs its strip north
# and back south. The number of flops ahead of every latch and port is
# unchanged, and so is the parity of the inversions at each of them.

# the scan input fed from a net, and the element it belongs to: one flop
# SI, one latch D or one scan_out gate A. A flop's output may also feed
# buffers of its functional logic, which are searched too. Placement's
# repair may have put the next scan input behind such a buffer; it moves
# to the flop's own net like the others, and a buffer left without loads
# is removed afterwards.
proc reorder_next {net} {
  set found   {}
  set pending [list [list $net 1]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item here direct
    foreach iterm [$here getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $direct]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $direct]
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        lappend found [list end $inst $direct]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output 0]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lrange [lindex $found 0] 0 1]
}

# Reorders every chain in the block and returns a dict of counts: hops
# from flop to flop, and those on one leaf before and after.
proc reorder_scan_chains {} {
  set block  [ord::get_db_block]
  set counts [dict create hops 0 same_before 0 same_after 0 segments 0 buffers_removed 0]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set buffer [$block findInst scan_in_buffer_$index]
    if {$buffer eq "NULL"} {
      error "chain $index has no scan_in buffer"
    }
    set net [[$buffer findITerm Y] getNet]

    # walk the chain, cutting it into segments at the fixed elements
    set segment {}
    set head    $net
    while 1 {
      lassign [reorder_next $net] kind inst
      if {$kind eq "flop"} {
        lappend segment $inst
        set net [[$inst findITerm QN] getNet]
        continue
      }
      set tail [expr {$kind eq "latch" ? [$inst findITerm D] : [$inst findITerm A]}]
      reorder_segment $head $segment $tail counts
      dict incr counts segments
      if {$kind eq "end"} {
        break
      }
      set segment {}
      set head    [[$inst findITerm Q] getNet]
      set net     $head
    }
  }

  # buffers that fed only scan inputs now drive nothing
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1)} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        dict incr counts buffers_removed
        set removed 1
      }
    }
  }
  return $counts
}

# head: the net that feeds the segment; flops: in chain order; tail: the
# scan input of the element after the segment
proc reorder_segment {head flops tail counts_var} {
  upvar 1 $counts_var counts
  if {[llength $flops] == 0} {
    return
  }
  set leaf_of {}
  set order   {}
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $leaf_of $leaf]} {
      lappend order $leaf
    }
    dict lappend leaf_of $leaf $flop
  }
  set new {}
  foreach leaf $order {
    lappend new {*}[dict get $leaf_of $leaf]
  }
  foreach before [list $flops $new] key {same_before same_after} {
    for {set i 1} {$i < [llength $before]} {incr i} {
      set a [[[lindex $before [expr {$i - 1}]] findITerm CLK] getNet]
      set b [[[lindex $before $i] findITerm CLK] getNet]
      if {$a eq $b} {
        dict incr counts $key
      }
    }
  }
  dict incr counts hops [expr {[llength $flops] - 1}]

  # Each flop's QN net keeps its functional loads; only the scan inputs
  # move to the nets of their new predecessors.
  foreach flop $new {
    [$flop findITerm SI] disconnect
  }
  $tail disconnect
  set net $head
  foreach flop $new {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $tail connect $net
}
