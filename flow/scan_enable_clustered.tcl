# ----------------------------------------------------------------------
# scan_enable_clustered.tcl    scan enable tree built for its loads
# ----------------------------------------------------------------------

# Sourced by detail_place.tcl where the design's settings ask for it
# (scan_enable_tree clustered). The scan enable reaches every scan flop
# and clock gate, over 10,000 pins at four lanes. Whatever buffers the
# placer's repair left on it are taken out, and the pins are split by
# recursive bisection of their places into clusters of at most
# leaf_pins pins within leaf_span um of half perimeter, each driven by a
# BUFx6f at its centre. The leaf buffers are clustered again the same
# way under BUFx12f, at most trunk_pins within trunk_span at the first
# trunk level and twice the span at each level above, until one buffer
# is left. A chain of BUFx12f, one every repeat_step um, brings the port
# to it. No net of the tree then spans more than about a trunk level's
# span, which keeps its wire resistance low on the way to the far pins.
#
# Each net and buffer of the tree is then marked dont-touch, so that no
# later repair splits, merges or resizes it. Those repairs read the
# enable as a constant after the clock tree and would not mend it.

namespace eval scan_enable {
  variable leaf_pins   24
  variable leaf_span   30.0
  variable trunk_pins  8
  variable trunk_span  60.0
  variable repeat_step 50.0
  variable leaf_master  BUFx6f_ASAP7_75t_L
  variable trunk_master BUFx12f_ASAP7_75t_L
  variable count 0
}

# x and y of an instance's centre, in dbu
proc scan_enable::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# items are {x y object}; splits at the median of the longer side until
# each group holds at most $most items within $span um of half perimeter
proc scan_enable::bisect {items most span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lsearch -all -inline -index 0 -subindices $items *]
  set ys [lsearch -all -inline -index 1 -subindices $items *]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $most && ($dx + $dy) <= $span * $dbu} {
    return [list $items]
  }
  set index [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $most $span] \
                 [bisect [lrange $sorted $half end] $most $span]]
}

# one buffer for each group, at the mean of its items, driving them
proc scan_enable::drive {groups master prefix} {
  variable count
  set block [ord::get_db_block]
  set db_master [[ord::get_db] findMaster $master]
  set drivers {}
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $db_master ${prefix}_$count]
    set net    [odb::dbNet_create $block ${prefix}_net_$count]
    incr count
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x - [$db_master getWidth] / 2}] [expr {$y - [$db_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend drivers [list $x $y [$buffer findITerm A]]
  }
  return $drivers
}

proc scan_enable::build {} {
  variable leaf_pins
  variable leaf_span
  variable trunk_pins
  variable trunk_span
  variable repeat_step
  variable leaf_master
  variable trunk_master
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]

  # the loads behind any buffers on the net; the buffers go
  set sinks {}
  set buffers {}
  set pending [list $port_net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $port_net} {
      odb::dbNet_destroy $output
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  puts "scan enable: [llength $sinks] pins, [llength $buffers] buffers taken out"

  # leaves, then trunks until one group remains
  set items {}
  foreach iterm $sinks {
    lappend items [list {*}[centre [$iterm getInst]] $iterm]
  }
  set groups [bisect $items $leaf_pins $leaf_span]
  set level 0
  set sizes {}
  foreach group $groups {
    lappend sizes [llength $group]
  }
  puts [format "scan enable level %d: %d %s, %d to %d pins each" $level [llength $groups] \
    $leaf_master [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes]]
  set items [drive $groups $leaf_master scan_enable_leaf]
  set span $trunk_span
  while {[llength $items] > 1} {
    incr level
    set groups [bisect $items $trunk_pins $span]
    puts [format "scan enable level %d: %d %s within %.0f um" $level [llength $groups] $trunk_master $span]
    set items [drive $groups $trunk_master scan_enable_trunk]
    set span [expr {2 * $span}]
  }

  # repeaters from the port to the top of the tree
  set dbu  [$block getDbUnitsPerMicron]
  set box  [[lindex [$port_net getBTerms] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [lindex $items 0] top_x top_y
  set length [expr {abs($top_x - $port_x) + abs($top_y - $port_y)}]
  set steps  [expr {max(1, int(ceil($length / ($repeat_step * $dbu))))}]
  for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
    set along [expr {$length * $step / $steps}]
    set dx    [expr {abs($top_x - $port_x)}]
    if {$along <= $dx} {
      set x [expr {$port_x + ($top_x >= $port_x ? $along : -$along)}]
      set y $port_y
    } else {
      set x $top_x
      set y [expr {$port_y + ($top_y >= $port_y ? $along - $dx : $dx - $along)}]
    }
    set items [drive [list [list [list $x $y [lindex $items 0 2]]]] $trunk_master scan_enable_repeater]
  }
  [lindex $items 0 2] connect $port_net
  puts "scan enable: $level trunk levels, $steps repeaters from the port"

  # Supply pins first: a dont-touch cell takes no new connection.
  global_connect

  # nothing after this changes the tree
  set nets 0
  foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
      incr nets
    }
  }
  $port_net setDoNotTouch 1
  puts "scan enable: $nets buffers and their nets set dont-touch"
}

scan_enable::build
