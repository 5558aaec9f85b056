# ----------------------------------------------------------------------
# cts.tcl    clock trees, SRAM clocks, pclk balance and scan order
# ----------------------------------------------------------------------

set corners {slow fast}
source flow/setup.tcl

read_db $results/3_place.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------
# An SRAM clock pin loads 25 fF, as much as fifty flops. The pins of one
# macro and one source therefore get a BUFx8 of their own beside them.
# Each pin keeps the source of its net, a clock port or a clock gate.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set source ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {core_clk pclk}} {
        set source [$bterm getName]
      }
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set source [[$driver getInst] getName]
      }
    }
    if {$source ne ""} {
      lappend sram_clocks [list $iterm $source]
    }
  }
}
set groups {}
foreach item $sram_clocks {
  lassign $item iterm source
  dict lappend groups [list [[$iterm getInst] getName] $source] $iterm
}
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# beside the pins, outside the macro on their side
proc place_sram_clock_buffer {buffer macro_name pin_x pin_y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set macro [$block findInst $macro_name]
  if {abs($pin_x - [[$macro getBBox] xMin]) < abs($pin_x - [[$macro getBBox] xMax])} {
    set x [expr {[[$macro getBBox] xMin] - 2 * $dbu - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[[$macro getBBox] xMax] + 2 * $dbu}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
}

if {$sram_clock_tree eq "balanced"} {
  # Each buffer is in place before the tree is built. Its input is then
  # a sink of the core tree like a clock gate's, and the tree builder
  # balances the branch below it, buffer and SRAM pins, with the
  # registers' branches.
  set sram_buffers 0
  dict for {key iterms} $groups {
    lassign $key macro_name source
    set feed [[lindex $iterms 0] getNet]
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_buffers]
    set net    [odb::dbNet_create $block sram_clock_$sram_buffers]
    $net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set pin_x [[[lindex $iterms 0] getBBox] xMin]
    set pin_y [[[lindex $iterms 0] getBBox] yMin]
    place_sram_clock_buffer $buffer $macro_name $pin_x $pin_y
    puts [format "SRAM clock %s: %d pins on %s, fed from %s" $macro_name [llength $iterms] \
      [$net getName] [$feed getName]]
    incr sram_buffers
  }
  detailed_placement
}

# ----------------------------------------------------------------------
# clock tree
# ----------------------------------------------------------------------
if {$sram_clock_tree eq "hung"} {
  # The tree builder would give the SRAMs a macro tree of their own,
  # which reaches them far earlier than the flops. Their clock pins
  # leave the net while the tree is built and then join a leaf of the
  # register tree.
  foreach item $sram_clocks {
    [lindex $item 0] disconnect
  }
  puts "SRAM clock pins: [llength $sram_clocks] taken off the tree"
}

# BUFx12f at the root beside the north clock pin, and on the trunks.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
detailed_placement

if {$sram_clock_tree eq "hung"} {
  # The pins of one macro and one source get their buffer, driven from
  # the net above the leaf buffer that lies nearest, so that they are
  # reached one buffer after that net, as the leaf's flops are.
  set sram_buffers 0
  dict for {key iterms} $groups {
    lassign $key macro_name source
    if {[$block findBTerm $source] ne "NULL"} {
      set top [[$block findBTerm $source] getNet]
    } else {
      set top [[[$block findInst $source] findITerm GCLK] getNet]
    }
    set pin_x [[[lindex $iterms 0] getBBox] xMin]
    set pin_y [[[lindex $iterms 0] getBBox] yMin]

    # the leaf net, one that clocks flops, whose driver lies nearest
    set best      $top
    set best_dist -1
    set pending   [list $top]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      set leaf 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[$load getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          set output [[[$load getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        } elseif {[string match SDFH* [$master getName]]} {
          set leaf 1
        }
      }
      if {!$leaf} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lassign [[$driver getInst] getLocation] x y
          set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          if {$best_dist < 0 || $dist < $best_dist} {
            set best      $net
            set best_dist $dist
          }
        }
      }
    }

    # the net that drives the leaf buffer, or the leaf itself at the source
    set feed $best
    foreach driver [$best getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set feed [[[$driver getInst] findITerm A] getNet]
      }
    }

    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_buffers]
    set net    [odb::dbNet_create $block sram_clock_$sram_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    place_sram_clock_buffer $buffer $macro_name $pin_x $pin_y
    puts [format "SRAM clock %s: %d pins on %s, fed from %s" $macro_name [llength $iterms] \
      [$net getName] [$feed getName]]
    incr sram_buffers
  }
  detailed_placement
}

# ----------------------------------------------------------------------
# scan chains
# ----------------------------------------------------------------------
# Each chain is ordered by leaf net now that the leaves are known, so
# that most hops from flop to flop start and end on one leaf buffer and
# their scan-input hold check carries no skew between branches.
source flow/scan_reorder.tcl
set reorder [reorder_scan_chains]
puts [format "scan chains reordered: %d segments, %d flop-to-flop hops, %d on one leaf before and %d after, %d buffers removed" \
  [dict get $reorder segments] [dict get $reorder hops] [dict get $reorder same_before] \
  [dict get $reorder same_after] [dict get $reorder buffers_removed]]

# ----------------------------------------------------------------------
# pclk insertion delay
# ----------------------------------------------------------------------
# pclk is brought to core_clk's mean latency at FF for scan shift, where
# both run in phase. Latencies count from the built trees.
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/clock_balance.tcl
set balance [balance_clock_latency pclk core_clk fast BUFx4_ASAP7_75t_L 20]
puts "clock balance: $balance buffers at the root of pclk"
detailed_placement
check_placement

# Repair runs in a session of its own on this database, whose timing
# graph is then built afresh from the edited netlist.
global_connect
write_db $results/4_1_cts_tree.odb
