# ----------------------------------------------------------------------
# check_m7_channel.tcl    no block shape on M7 in the reserved channel
# ----------------------------------------------------------------------

# Run as: CHECK_DB=routed.odb openroad -exit scripts/check_m7_channel.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m7    [$tech findLayer M7]

# ----------------------------------------------------------------------
# channel
# ----------------------------------------------------------------------
# The middle third of the die width, with both edges halfway between M7
# tracks, as the floorplan reserves it.
set m7_pitch   0.064
set m7_offset  0.016
set die_w      [expr {[[$block getDieArea] dx] / double($dbu)}]
set channel_x0 [expr {$m7_offset + round(($die_w / 3 - $m7_offset) / $m7_pitch) * $m7_pitch - $m7_pitch / 2}]
set channel_x1 [expr {$m7_offset + round((2 * $die_w / 3 - $m7_offset) / $m7_pitch) * $m7_pitch - $m7_pitch / 2}]
set x0 [expr {round($channel_x0 * $dbu)}]
set x1 [expr {round($channel_x1 * $dbu)}]
puts [format "channel: M7, x %.3f to %.3f um, full height" $channel_x0 $channel_x1]

set failures 0
set checked  0
proc judge {what x_min x_max} {
  global x0 x1 failures checked dbu
  incr checked
  if {$x_max > $x0 && $x_min < $x1} {
    incr failures
    if {$failures <= 20} {
      puts [format "FAIL  %s at x %.3f to %.3f um" $what [expr {$x_min / double($dbu)}] [expr {$x_max / double($dbu)}]]
    }
  }
}

# the layers that a via joins
proc via_on_m7 {via} {
  return [expr {[[$via getBottomLayer] getName] eq "M7" || [[$via getTopLayer] getName] eq "M7"}]
}

# ----------------------------------------------------------------------
# signal wires and vias
# ----------------------------------------------------------------------
set iterator [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set piece    [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {![via_on_m7 $via]} {
          continue
        }
      } elseif {[$shape getTechLayer] ne $m7} {
        continue
      }
      judge "wire of [$net getName]" [$shape xMin] [$shape xMax]
    }
  }
}

# ----------------------------------------------------------------------
# supply wires and vias
# ----------------------------------------------------------------------
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {![via_on_m7 $via]} {
          continue
        }
      } elseif {[$box getTechLayer] ne $m7} {
        continue
      }
      judge "special wire of [$net getName]" [$box xMin] [$box xMax]
    }
  }
}

# ----------------------------------------------------------------------
# pins
# ----------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        judge "pin [$bterm getName]" [$box xMin] [$box xMax]
      }
    }
  }
}

# ----------------------------------------------------------------------
# verdict
# ----------------------------------------------------------------------
puts "M7 shapes checked: $checked, in the channel: $failures"
if {$failures > 0} {
  puts "FAIL  block shapes on M7 in the reserved channel"
  exit 1
}
puts "pass  no block shape on M7 in the reserved channel"
