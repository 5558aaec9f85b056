# ----------------------------------------------------------------------
# check_trial_top.tcl    violations, access, clearance and M7 use of the trial top
# ----------------------------------------------------------------------

# Run as: TRIAL_DB=trial_top.odb TRIAL_DRC=drc.rpt TRIAL_LOG=route.log openroad -exit scripts/check_trial_top.tcl
# Each check prints one PASS or FAIL line. A check that cannot read its
# input fails.
set failed 0
proc verdict {pass tag text} {
  global failed
  if {$pass} {
    puts "PASS $tag $text"
  } else {
    puts "FAIL $tag $text"
    set failed 1
  }
}

proc read_file {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# ----------------------------------------------------------------------
# router violations
# ----------------------------------------------------------------------
# The report lists one "violation type" entry for each violation. The
# log's last count must agree with it.
set drc_file $::env(TRIAL_DRC)
set log_file $::env(TRIAL_LOG)
set log_text ""
if {[file readable $log_file]} {
  set log_text [read_file $log_file]
}
set log_counts [regexp -all -inline {Number of violations = (\d+)} $log_text]
if {![file readable $drc_file]} {
  verdict 0 drc "no router report $drc_file"
} elseif {[llength $log_counts] == 0} {
  verdict 0 drc "no violation count in $log_file"
} else {
  set violations [regexp -all -line {^\s*violation type:} [read_file $drc_file]]
  set logged     [lindex $log_counts end]
  verdict [expr {$violations == 0 && $logged == 0}] drc \
    "$violations violations in [file tail $drc_file], $logged in the router's last count"
}

if {[catch {read_db $::env(TRIAL_DB)} message]} {
  verdict 0 access "cannot read $::env(TRIAL_DB): $message"
  verdict 0 clearance "cannot read $::env(TRIAL_DB)"
  verdict 0 m7 "cannot read $::env(TRIAL_DB)"
  verdict 0 bus "cannot read $::env(TRIAL_DB)"
  exit 1
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# routed shapes
# ----------------------------------------------------------------------
# Each shape as {layer xMin yMin xMax yMax}, a via as one box on each
# of its metal layers.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set piece    [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] \
                          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set frame [$via getBBox]
      set dx [expr {[$shape xMin] - [$frame xMin]}]
      set dy [expr {[$shape yMin] - [$frame yMin]}]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        lappend shapes [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    }
  }
  return $shapes
}

proc touches {shape layer x0 y0 x1 y1} {
  lassign $shape shape_layer sx0 sy0 sx1 sy1
  return [expr {$shape_layer eq $layer && $sx0 <= $x1 && $x0 <= $sx1 && $sy0 <= $y1 && $y0 <= $sy1}]
}

# ----------------------------------------------------------------------
# pin access
# ----------------------------------------------------------------------
# Every block pin and top pin of a signal net must be touched by a wire
# of its net on the pin's own layer. The copies are placed in R0, so a
# block pin is its master shape moved by the origin.
set iterm_count 0
set bterm_count 0
set missed      {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set shapes [wire_shapes $net]
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getOrient] ne "R0"} {
      error "[$inst getName] is not placed in R0"
    }
    lassign [$inst getOrigin] origin_x origin_y
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" [[$box getTechLayer] getName] \
                        [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                        [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
      }
    }
    incr iterm_count
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    incr bterm_count
  }
  foreach pin $pins {
    lassign $pin name layer x0 y0 x1 y1
    set reached 0
    foreach shape $shapes {
      if {[touches $shape $layer $x0 $y0 $x1 $y1]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend missed $name
    }
  }
}
foreach name [lrange $missed 0 9] {
  puts "  pin without a wire on its layer: $name"
}
set warnings [regexp -all -nocase -line {DRT-0073|no access point} $log_text]
verdict [expr {[llength $missed] == 0 && $warnings == 0 && $iterm_count > 0}] access \
  "$iterm_count block pins and $bterm_count top pins, [llength $missed] without a wire on their layer,\
   $warnings access warnings in the log"

# ----------------------------------------------------------------------
# clearance from the block obstructions
# ----------------------------------------------------------------------
# The technology sets USEMINSPACING OBS OFF, so a wire keeps the spacing
# of wide metal from an obstruction, or the minimum spacing on M2 and M3,
# which have no wide-metal rule. An obstruction with a design rule width
# of the layer's minimum width keeps the layer's minimum spacing. The
# detailed router waives obstructions where they cover the block's own
# pins, so it is measured here.
set clearance {M2 0.018 M3 0.018 M4 0.072 M5 0.072 M6 0.072 M7 0.072}
set obstructions {}
foreach inst [$block getInsts] {
  lassign [$inst getOrigin] origin_x origin_y
  foreach box [[$inst getMaster] getObstructions] {
    set tech_layer [$box getTechLayer]
    set layer      [$tech_layer getName]
    if {![dict exists $clearance $layer]} {
      continue
    }
    set space [expr {round([dict get $clearance $layer] * $dbu)}]
    set width [$box getDesignRuleWidth]
    if {$width >= 0 && $width <= [$tech_layer getWidth]} {
      set space [$tech_layer getSpacing]
    }
    dict lappend obstructions $layer [list [$inst getName] \
      [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
      [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}] $space]
  }
}

set near_shapes 0
set near_nets   {}
foreach net [$block getNets] {
  foreach shape [wire_shapes $net] {
    lassign $shape layer sx0 sy0 sx1 sy1
    if {![dict exists $obstructions $layer]} {
      continue
    }
    foreach obstruction [dict get $obstructions $layer] {
      lassign $obstruction name ox0 oy0 ox1 oy1 space
      set dx [expr {max(0, $ox0 - $sx1, $sx0 - $ox1)}]
      set dy [expr {max(0, $oy0 - $sy1, $sy0 - $oy1)}]
      if {$dx * $dx + $dy * $dy < $space * $space} {
        incr near_shapes
        if {[llength $near_nets] < 10 && [$net getName] ni $near_nets} {
          lappend near_nets [$net getName]
          puts [format "  %s of %s closer than %.3f um to the obstruction of %s at x %.3f, y %.3f um" \
                  $layer [$net getName] [expr {$space / double($dbu)}] $name \
                  [expr {$sx0 / double($dbu)}] [expr {$sy0 / double($dbu)}]]
        }
        break
      }
    }
  }
}
verdict [expr {$near_shapes == 0 && [dict size $obstructions] > 0}] clearance \
  "$near_shapes wire shapes closer to a block obstruction than its spacing"

# ----------------------------------------------------------------------
# M7 over the blocks
# ----------------------------------------------------------------------
# The reserved channel of each copy: the middle third of the block's
# width, with both edges halfway between M7 tracks, as the floorplan
# reserves it.
set m7_pitch  0.064
set m7_offset 0.016
set outlines  {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend outlines [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set block_w [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}
set channel_x0 [expr {round(($m7_offset + round(($block_w / 3 - $m7_offset) / $m7_pitch) * $m7_pitch - $m7_pitch / 2) * $dbu)}]
set channel_x1 [expr {round(($m7_offset + round((2 * $block_w / 3 - $m7_offset) / $m7_pitch) * $m7_pitch - $m7_pitch / 2) * $dbu)}]

set m7_shapes 0
set m7_misses 0
set bus_nets  0
set bus_cross 0
foreach net [$block getNets] {
  set bus [string match frame_bus_* [$net getName]]
  incr bus_nets $bus
  set spans {}
  foreach shape [wire_shapes $net] {
    lassign $shape layer sx0 sy0 sx1 sy1
    if {$layer ne "M7"} {
      continue
    }
    incr m7_shapes
    foreach outline $outlines {
      lassign $outline name bx0 by0 bx1 by1
      if {$sx1 <= $bx0 || $sx0 >= $bx1 || $sy1 <= $by0 || $sy0 >= $by1} {
        continue
      }
      if {max($sx0, $bx0) < $bx0 + $channel_x0 || min($sx1, $bx1) > $bx0 + $channel_x1} {
        incr m7_misses
        if {$m7_misses <= 10} {
          puts [format "  M7 of %s over %s outside its channel, x %.3f to %.3f um" \
                  [$net getName] $name [expr {$sx0 / double($dbu)}] [expr {$sx1 / double($dbu)}]]
        }
      } elseif {$bus} {
        dict lappend spans $name [list [expr {max($sy0, $by0)}] [expr {min($sy1, $by1)}]]
      }
    }
  }

  # the bus net's M7 inside the channel must cover each copy's height
  if {!$bus} {
    continue
  }
  set crossed 0
  foreach outline $outlines {
    lassign $outline name bx0 by0 bx1 by1
    if {![dict exists $spans $name]} {
      continue
    }
    set reach $by0
    foreach span [lsort -integer -index 0 [dict get $spans $name]] {
      lassign $span low high
      if {$low <= $reach && $high > $reach} {
        set reach $high
      }
    }
    incr crossed [expr {$reach >= $by1}]
  }
  incr bus_cross [expr {$crossed == [llength $outlines]}]
}
verdict [expr {$m7_misses == 0 && $m7_shapes > 0}] m7 \
  "$m7_shapes M7 shapes, $m7_misses over a block outside its channel"
verdict [expr {$bus_nets > 0 && $bus_cross == $bus_nets}] bus \
  "$bus_cross of $bus_nets bus nets cross both blocks on M7 inside the channels"

exit $failed
