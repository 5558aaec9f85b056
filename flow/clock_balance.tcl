# ----------------------------------------------------------------------
# clock_balance.tcl    pclk insertion delay matched to core_clk's
# ----------------------------------------------------------------------

# Sourced by cts.tcl once both trees are built. In scan shift both
# clocks come from the tester in phase, and every path between them but
# the synchronizers' inputs is timed as within one clock. The pclk tree
# serves about 90 registers and is three buffers deep; the core_clk tree
# serves 9,300 and reaches its registers about 90 ps later at FF (run
# 06). Paths from the APB request registers into the core then need that
# much hold delay each, some 380 of them. Instead, pclk gets a chain of
# buffers between its port and the root of its tree, until the mean
# latency of its registers reaches that of core_clk's. In the functional
# mode pclk is asynchronous to core_clk and its port budgets count from
# the mean arrival of its own registers, so the chain costs nothing
# there.

# mean latency of a clock's registers at a corner, in seconds, from the
# sign-off command's SDC helper that the constraints source as well
proc mean_latency {clock corner} {
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies $clock]} {
    error "clock $clock reaches no register"
  }
  set sum   0.0
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    if {![dict exists $corners $corner]} {
      error "no latency of $clock at corner $corner"
    }
    set sum [expr {$sum + [dict get $corners $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Adds buffers of the given master in a chain at the root of
# early_clock while its mean latency at the corner lies short of
# late_clock's by more than half a buffer's delay: two alone, then as
# many as the second's delay says, measured again each time. Returns the
# number added.
proc balance_clock_latency {early_clock late_clock corner master_name limit} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set bterm  [$block findBTerm $early_clock]
  set box    [[lindex [$bterm getBPins] 0] getBBox]
  set x      [expr {([$box xMin] + [$box xMax]) / 2}]
  set y      [expr {([$box yMin] + [$box yMax]) / 2}]

  estimate_parasitics -placement
  set target [mean_latency $late_clock $corner]
  set now    [mean_latency $early_clock $corner]
  set step   0.0
  set added  0
  puts [format "clock balance: %s %.1f ps, %s %.1f ps at %s" $early_clock [expr {$now * 1e12}] \
    $late_clock [expr {$target * 1e12}] $corner]
  while {$target - $now > $step / 2} {
    # The first buffer drives the old root and the second a buffer like
    # those after it, so from the third on as many are added at once as
    # the second's delay says, rounded down.
    set count 1
    if {$added >= 2} {
      set count [expr {max(1, int(($target - $now) / $step))}]
    }
    if {$added + $count > $limit} {
      error [format "clock balance: %s still %.1f ps short after %d buffers" $early_clock \
        [expr {($target - $now) * 1e12}] $added]
    }
    for {set i 0} {$i < $count} {incr i} {
      # the new buffer takes every load of the port's net
      set port_net [$bterm getNet]
      set buffer [odb::dbInst_create $block $master ${early_clock}_balance_buffer_$added]
      set net    [odb::dbNet_create $block ${early_clock}_balance_$added]
      $net setSigType CLOCK
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }

    estimate_parasitics -placement
    set before $now
    set now    [mean_latency $early_clock $corner]
    set step   [expr {($now - $before) / $count}]
    puts [format "clock balance: %d buffers, %s %.1f ps (+%.1f each)" $added $early_clock \
      [expr {$now * 1e12}] [expr {$step * 1e12}]]
    if {$step <= 0} {
      error "clock balance: a buffer at the root of $early_clock added no latency"
    }
  }
  return $added
}
