# ----------------------------------------------------------------------
# check_floorplan.tcl    placed design against the floorplan targets
# ----------------------------------------------------------------------

# Run as: CHECK_DB=placed.odb openroad -exit scripts/check_floorplan.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------
# targets
# ----------------------------------------------------------------------
set utilization            0.47
set utilization_tolerance  0.01
set aspect                 1.5
set aspect_tolerance       0.005
set keepout                10.0
set signal_layers          M2-M7
set supply_layers          {M8 M9}

# flush: within one step of the 2.16 um macro grid
set flush                  2.2

# Macro places: core edges that it must touch, the side its pins face,
# and the span of its centre as a share of the core width.
set macro_targets {
  u_src_ram     fakeregfile_128x64  {west north}  east   0.00 0.25
  u_base_ram    fakeregfile_128x64  {west south}  east   0.00 0.25
  u_curve_ram   fakeram7_64x256     {north}       east   0.00 0.30
  u_pred_ram    fakeregfile_128x64  {south}       east   0.67 0.75
  u_level_ram0  fakeregfile_128x64  {north}       east   0.75 1.00
  u_level_ram1  fakeregfile_128x64  {north east}  west   0.75 1.00
  u_out_ram     fakeregfile_128x64  {south east}  west   0.75 1.00
}

# port groups and their die edges
set pin_targets {
  src_*       west
  base_*      west
  coef_*      east
  rec_*       east
  apb_*       north
  bits_*      north
  pclk        north
  presetn     north
  core_clk    north
  core_rst_n  north
  scan_*      south
  test_mode   south
}

# ----------------------------------------------------------------------
# outline
# ----------------------------------------------------------------------
set die     [$block getDieArea]
set core    [$block getCoreArea]
set die_w   [um [$die dx]]
set die_h   [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

check [expr {abs($die_w / $die_h - $aspect) <= $aspect_tolerance}] \
  [format "die %.3f x %.3f um, aspect %.4f against %.1f" $die_w $die_h [expr {$die_w / $die_h}] $aspect]

set cell_property  [odb::dbDoubleProperty_find $block synth_cell_area_um2]
set macro_property [odb::dbDoubleProperty_find $block synth_macro_area_um2]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  check 0 "synthesized area recorded by the floorplan"
} else {
  set planned [expr {([$cell_property getValue] + [$macro_property getValue]) / $core_area}]
  check [expr {abs($planned - $utilization) <= $utilization_tolerance}] \
    [format "utilization of the synthesized design %.1f%% against %.0f%%" [expr {100 * $planned}] [expr {100 * $utilization}]]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "info  utilization as placed, taps, buffers and scan flops included: %.1f%%" [expr {100 * $placed_area / $core_area}]]

# ----------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set x [[$iterm getBBox] xMin]
      return [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? "west" : "east"}]
    }
  }
  return none
}

foreach {name master edges facing low high} $macro_targets {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match "*${name}\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    check 0 "$name: one $master, found [llength $found]"
    continue
  }
  set inst [lindex $found 0]
  set box  [$inst getBBox]
  set x0   [um [$box xMin]]
  set y0   [um [$box yMin]]
  set x1   [um [$box xMax]]
  set y1   [um [$box yMax]]
  set gap  [dict create west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] \
                        south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]]
  foreach edge $edges {
    check [expr {[dict get $gap $edge] >= 0 && [dict get $gap $edge] <= $flush}] \
      [format "$name flush with the $edge core edge (%.3f um)" [dict get $gap $edge]]
  }
  set centre [expr {(($x0 + $x1) / 2 - $core_x0) / ($core_x1 - $core_x0)}]
  check [expr {$centre >= $low && $centre <= $high}] \
    [format "$name centre at %.2f of the core width, target %.2f to %.2f" $centre $low $high]
  set orient [$inst getOrient]
  check [expr {$orient in {R0 MY MX R180}}] "$name upright ($orient)"
  set side [pin_side $inst]
  if {$facing ne "any"} {
    check [expr {$side eq $facing}] "$name pins face $side, target $facing"
  }

  # pin-side keep-out
  if {$side eq "east"} {
    set want [list $x1 $y0 [expr {$x1 + $keepout}] $y1]
  } else {
    set want [list [expr {$x0 - $keepout}] $y0 $x0 $y1]
  }
  lassign $want kx0 ky0 kx1 ky1
  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[um [$b xMin]] <= $kx0 + 0.01 && [um [$b xMax]] >= $kx1 - 0.01 &&
        [um [$b yMin]] <= $ky0 + 0.01 && [um [$b yMax]] >= $ky1 - 0.01} {
      set covered 1
    }
  }
  check $covered [format "$name keep-out of %.0f um in front of its pins" $keepout]
}

# legal: inside the core, on the rows and sites, apart from each other
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set grid       [$tech getManufacturingGrid]
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
               [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  check [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name on the manufacturing grid"
  check [expr {([$box xMin] - [$core xMin]) % $site_width == 0 &&
               ([$box yMin] - [$core yMin]) % $row_height == 0}] "$name on the site and row grid"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
}
set overlaps 0
foreach a $macros {
  foreach b $macros {
    set p [$a getBBox]
    set q [$b getBBox]
    if {$a ne $b && [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      puts "      [$a getName] overlaps [$b getName]"
      incr overlaps
    }
  }
}
check [expr {$overlaps == 0}] "no macro overlaps another"

# ----------------------------------------------------------------------
# pins
# ----------------------------------------------------------------------
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach {pattern edge} $pin_targets {
    if {[string match $pattern $name]} {
      set want $edge
      break
    }
  }
  foreach pin [$bterm getBPins] {
    set b [$pin getBBox]
    set side unknown
    if {[$b xMin] == [$die xMin]} { set side west }
    if {[$b xMax] == [$die xMax]} { set side east }
    if {[$b yMin] == [$die yMin]} { set side south }
    if {[$b yMax] == [$die yMax]} { set side north }
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        lappend misplaced "$name on $layer"
      }
    }
    if {$side ne $want} {
      lappend misplaced "$name on the $side edge, target [expr {$want eq {} ? {none} : $want}]"
    }
  }
  incr pin_count
}
check [expr {[llength $misplaced] == 0}] "$pin_count signal pins on their edges and layers"
foreach line [lrange $misplaced 0 9] {
  puts "      $line"
}

# ----------------------------------------------------------------------
# reserved channel, layers and supply
# ----------------------------------------------------------------------
set m7_pitch [um [[$tech findLayer M7] getPitch]]
set channel {}
foreach obstruction [$block getObstructions] {
  set b [$obstruction getBBox]
  if {[[$b getTechLayer] getName] eq "M7"} {
    lappend channel [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]
  }
}
if {[llength $channel] != 4} {
  check 0 "one M7 routing blockage, found [expr {[llength $channel] / 4}]"
} else {
  lassign $channel cx0 cy0 cx1 cy1
  check [expr {abs($cx0 - $die_w / 3) <= $m7_pitch && abs($cx1 - 2 * $die_w / 3) <= $m7_pitch &&
               $cy0 <= 0 && $cy1 >= $die_h}] \
    [format "M7 blockage over the middle third, x %.3f to %.3f um, full height" $cx0 $cx1]
}

# A macro under the channel could not reach M8 through its own grid.
if {[llength $channel] == 4} {
  foreach inst $macros {
    set box [$inst getBBox]
    check [expr {[um [$box xMax]] <= $cx0 || [um [$box xMin]] >= $cx1}] "[$inst getName] clear of the channel"
  }
}

set setup [open flow/setup.tcl]
set settings [read $setup]
close $setup
check [regexp -line "^set signal_layers +$signal_layers\$" $settings] "signal routing on $signal_layers in flow/setup.tcl"
check [regexp -line {^set clock_layers +M[2-7]-M[2-7]$} $settings] "clock routing within $signal_layers in flow/setup.tcl"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    check 0 "supply net $net_name present"
    continue
  }
  set layers {}
  set m7_in_channel 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      dict incr layers $layer
      if {$layer eq "M7" && [llength $channel] == 4 &&
          [um [$box xMax]] > $cx0 && [um [$box xMin]] < $cx1} {
        incr m7_in_channel
      }
    }
  }
  foreach layer $supply_layers {
    check [dict exists $layers $layer] "$net_name has straps on $layer"
  }
  check [expr {[llength $channel] == 4 && $m7_in_channel == 0}] "$net_name has no M7 shape in the channel ($m7_in_channel)"
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  check [expr {[llength $pin_layers] > 0 && [lsort -unique $pin_layers] eq "M9"}] \
    "$net_name block pins on M9 ([lsort -unique $pin_layers])"
}

set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      incr open_supply
    }
  }
}
check [expr {$open_supply == 0}] "every supply pin on VDD or VSS ($open_supply open)"

# ----------------------------------------------------------------------
# verdict
# ----------------------------------------------------------------------
if {$failures} {
  puts "FLOORPLAN FAIL: $failures checks"
  exit 1
}
puts "FLOORPLAN PASS"
