# ----------------------------------------------------------------------
# layout_picture.tcl    shapes of a placed database for the picture
# ----------------------------------------------------------------------

# Writes one shape a line, in um: die, channel, keepout, macro, pin, cell
# with the top-level unit that holds it, and each signal wire on M7.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(LAYOUT_SHAPES) w]

proc box_line {kind name box} {
  global dbu
  return [format "%s %s %.3f %.3f %.3f %.3f" $kind $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

puts $out [box_line die - [$block getDieArea]]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    puts $out [box_line channel M7 [$obstruction getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  puts $out [box_line keepout - [$blockage getBBox]]
}

# A wrapper holds the block as its only instance, and the units are
# then found one level further down. Clock buffers named after a pin
# under the instance carry its path too, so only instance names count.
set outer {}
foreach inst [$block getInsts] {
  set parts [split [$inst getName] /]
  if {[llength $parts] > 1 && [regexp {^u_[a-z_]+$} [lindex $parts 0]]} {
    dict set outer [lindex $parts 0] 1
  }
}
set unit_depth [expr {[dict size $outer] == 1 ? 1 : 0}]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [box_line macro [$master getName] [$inst getBBox]]
  } elseif {[$inst isPlaced] && [$master getType] ne "CORE_SPACER"} {
    set parts [split [$inst getName] /]
    set unit  [lindex $parts $unit_depth]
    if {[llength $parts] <= $unit_depth + 1 || ![regexp {^u_[a-z_]+$} $unit] || [$master getType] eq "CORE_WELLTAP"} {
      set unit top
    }
    puts $out [box_line cell $unit [$inst getBBox]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    puts $out [box_line pin [$bterm getName] [$pin getBBox]]
  }
}
# signal wires on M7, to show the reserved channel clear
set m7       [[ord::get_db_tech] findLayer M7]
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
      if {![$shape isVia] && [$shape getTechLayer] eq $m7} {
        puts $out [box_line m7wire [$net getName] $shape]
      }
    }
  }
}
close $out
