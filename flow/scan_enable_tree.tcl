# ----------------------------------------------------------------------
# scan_enable_tree.tcl    buffer tree for the scan enable
# ----------------------------------------------------------------------

# The scan enable reaches every scan flop and clock gate, and the
# resizer takes minutes on a net of that size. Once the cells have a
# first place, its pins are split by tile: 12 um tiles get one buffer
# for every 32 pins, and 48 um tiles one more above them.
proc split_by_tile {net tile master prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set step  [expr {round($tile * $dbu)}]
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups "[expr {$x / $step}] [expr {$y / $step}]" $iterm
  }
  set chunks {}
  foreach key [lsort [dict keys $groups]] {
    set iterms [lsort -command by_x [dict get $groups $key]]
    for {set first 0} {$first < [llength $iterms]} {incr first 32} {
      lappend chunks [lrange $iterms $first [expr {$first + 31}]]
    }
  }
  set count 0
  foreach iterms $chunks {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$count]
    set output [odb::dbNet_create $block ${prefix}_net_$count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "[$net getName]: $count buffers over tiles of $tile um"
}

proc by_x {a b} {
  return [expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}]
}

set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set buffer_master   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
split_by_tile $scan_enable_net 12 $buffer_master scan_enable_leaf
split_by_tile $scan_enable_net 48 $buffer_master scan_enable_trunk
global_connect
