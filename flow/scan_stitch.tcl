# ----------------------------------------------------------------------
# scan_stitch.tcl    sixteen scan chains stitched by location
# ----------------------------------------------------------------------

source flow/setup.tcl
source flow/scan_trace.tcl

read_db $results/3_1_global_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# clock domains
# ----------------------------------------------------------------------
# Each clock port is followed through clock gates, buffers and inverters
# to the scan flops that it clocks.
set domain {}
foreach clock {core_clk pclk} {
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        dict set domain [$inst getName] $clock
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![dict exists $domain [$inst getName]]} {
      error "scan flop [$inst getName] has no clock port"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [dict get $domain [$inst getName]]]
  }
}
set core_flops [lsort -integer -index 1 [lsearch -all -inline -index 3 $flops core_clk]]
set pclk_flops [lsearch -all -inline -index 3 $flops pclk]
puts "scan flops: [llength $core_flops] on core_clk, [llength $pclk_flops] on pclk"

# ----------------------------------------------------------------------
# chain lengths
# ----------------------------------------------------------------------
set chains      16
set total       [llength $flops]
set short       [expr {$total / $chains}]
set long_chains [expr {$total % $chains}]
if {[llength $pclk_flops] > $short} {
  error "[llength $pclk_flops] pclk flops do not fit one chain of $short"
}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$chain < $long_chains ? $short + 1 : $short}]
}

# ----------------------------------------------------------------------
# chains and ports
# ----------------------------------------------------------------------
# Chains take vertical strips of equal flop count from west to east.
# Their ports are on the south edge, so the strips are handed out in
# the order of the ports along it.
proc pin_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set port_order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend port_order [list $chain [expr {[pin_x "scan_in\[$chain\]"] + [pin_x "scan_out\[$chain\]"]}]]
}
set port_order [lsearch -all -inline -index 0 -subindices [lsort -integer -index 1 $port_order] *]

# The pclk flops sit together below the APB pins. They all go to the
# strip that holds their median, which takes fewer core_clk flops.
set pclk_x [lindex [lsort -integer [lsearch -all -inline -index 1 -subindices $pclk_flops *]] \
             [expr {[llength $pclk_flops] / 2}]]
set first 0
set pclk_strip 0
for {set strip 0} {$strip < $chains} {incr strip} {
  set last [expr {$first + [lindex $lengths [lindex $port_order $strip]] - 1}]
  if {[lindex $core_flops $last 1] >= $pclk_x || $strip == $chains - 1} {
    set pclk_strip $strip
    break
  }
  set first [expr {$last + 1}]
}

# Each strip is run north on its west half and back south on its east
# half, so that both ends lie near the south edge.
set members {}
set first 0
for {set strip 0} {$strip < $chains} {incr strip} {
  set chain [lindex $port_order $strip]
  set count [lindex $lengths $chain]
  if {$strip == $pclk_strip} {
    set count [expr {$count - [llength $pclk_flops]}]
  }
  set strip_flops [lsort -integer -index 1 [lrange $core_flops $first [expr {$first + $count - 1}]]]
  incr first $count
  set half  [expr {[llength $strip_flops] / 2}]
  set north [lsort -integer -index 2 [lrange $strip_flops 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip_flops $half end]]
  if {$strip == $pclk_strip} {
    set apb [lsort -integer -index 1 $pclk_flops]
    dict set members $chain [list {*}$north lockup {*}$apb lockup {*}$south]
  } else {
    dict set members $chain [list {*}$north {*}$south]
  }
}

# ----------------------------------------------------------------------
# stitching
# ----------------------------------------------------------------------
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master  [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master   [$db findMaster AND2x2_ASAP7_75t_L]
set test_mode_net [[$block findBTerm test_mode] getNet]

# The RTL ties every scan_out to one constant, which is taken off.
set tied_net [[$block findBTerm "scan_out\[0\]"] getNet]
foreach bterm [$tied_net getBTerms] {
  $bterm disconnect
}
set ties [$tied_net getITerms]
if {[llength $ties] != 1 || ![string match TIE* [[[[lindex $ties 0] getInst] getMaster] getName]]} {
  error "scan_out is not tied by one tie cell"
}
odb::dbInst_destroy [[lindex $ties 0] getInst]
odb::dbNet_destroy $tied_net

proc place_between {inst a b} {
  lassign $a ax ay
  lassign $b bx by
  $inst setLocation [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]
  $inst setPlacementStatus PLACED
}

proc pin_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}

set latches 0
foreach chain [lsort -integer [dict keys $members]] {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out "scan_out\[$chain\]"

  # input buffer beside the pin
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $net
  set last_place [pin_location [$scan_in getName]]
  place_between $buffer $last_place $last_place
  set last_clock ""

  set elements [dict get $members $chain]
  for {set position 0} {$position < [llength $elements]} {incr position} {
    set element [lindex $elements $position]
    if {$element eq "lockup"} {
      # The latch is open while the launching clock is low, so the next
      # flop, on the other clock, sees the bit half a period late.
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
      [$latch findITerm CLK] connect $last_clock
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_${chain}_${latches}_q]
      [$latch findITerm Q] connect $net
      place_between $latch $last_place [lrange [lindex $elements [expr {$position + 1}]] 1 2]
      incr latches
      continue
    }
    lassign $element flop x y
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
    set last_place  [list $x $y]
    set last_clock  [[$flop findITerm CLK] getNet]
  }

  # Output gate and buffer beside the pin. The last flop of a chain has
  # no reset, so scan_out is held low outside test mode and never shows
  # unknown.
  set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $gated_net
  place_between $gate [pin_location $scan_out] [pin_location $scan_out]

  set port_net [odb::dbNet_create $block $scan_out]
  [$block findBTerm $scan_out] connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $port_net
  place_between $buffer [pin_location $scan_out] [pin_location $scan_out]
}
puts "scan chains: [dict size $members] stitched, $latches lockup latches"

global_connect

# ----------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------
set lengths [write_scan_chains $results/scan_chains_stitched.txt]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan chains differ by more than one flop"
}

write_db $results/3_2_scan_stitch.odb
