# ----------------------------------------------------------------------
# pdn.tcl    power grid from M1 rails to M9 supply straps
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# core grid
# ----------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# core straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.80 -offset 1.200

# supply straps
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.400 -pitch 5.40 -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.400 -pitch 10.80 -offset 2.000

# The deck wants 45 nm between V6 cuts and pdngen's own arrays leave 34,
# and M8 to M9 needs the wider pitch for the stream's vias.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# macro grid
# ----------------------------------------------------------------------
# Each SRAM draws several milliwatts through its M4 pins, so it gets M5
# and M7 straps of its own at half the core pitch, fed from M8 above.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_64x256} \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width 0.288 -spacing 0.096 -pitch 2.70 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------
# reserved channel
# ----------------------------------------------------------------------
# The grid is built before the channel's M7 blockage. Its M7 straps and
# every via to M7 inside the channel are then taken out, and cells
# under the channel are fed sideways on M6.
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set x0_dbu  [expr {round($channel_x0 * $dbu)}]
set x1_dbu  [expr {round($channel_x1 * $dbu)}]
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layers [via_layers $box]
      } else {
        set layers [[$box getTechLayer] getName]
      }
      if {"M7" in $layers && [$box xMax] > $x0_dbu && [$box xMin] < $x1_dbu} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "reserved channel: $removed M7 shapes and vias removed"

# Under the channel a second M6 pair sits halfway between the grid's
# pairs, joined to every M5 strap that it crosses by the grid's own via.
set m5          [[ord::get_db_tech] findLayer M5]
set m6          [[ord::get_db_tech] findLayer M6]
set m6_pitch    [expr {round(5.40 * $dbu)}]
set m6_width    [expr {round(0.288 * $dbu)}]
set added       0
foreach net {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    lappend boxes {*}[$swire getWires]
  }
  set m5_straps {}
  set m6_straps {}
  set via56     ""
  foreach box $boxes {
    if {[$box isVia]} {
      if {[via_layers $box] eq "M5 M6" && [$box getDY] == $m6_width} {
        set via56 $box
      }
    } elseif {[$box getTechLayer] eq $m5 && [$box getDY] > 5 * $dbu} {
      lappend m5_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    } elseif {[$box getTechLayer] eq $m6 && [$box getDX] > 5 * $dbu && [$box getDY] == $m6_width} {
      lappend m6_straps [$box yMin]
    }
  }
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach y [lsort -integer -unique $m6_straps] {
    set y [expr {$y + $m6_pitch / 2}]
    if {$y + $m6_width > [[$block getCoreArea] yMax]} {
      continue
    }
    odb::dbSBox_create $swire $m6 $x0_dbu $y $x1_dbu [expr {$y + $m6_width}] STRIPE
    set via_y [expr {$y + $m6_width / 2}]
    foreach strap $m5_straps {
      lassign $strap x strap_y0 strap_y1
      if {$x > $x0_dbu && $x < $x1_dbu && $via_y > $strap_y0 && $via_y < $strap_y1} {
        if {[$via56 getBlockVia] ne "NULL"} {
          odb::dbSBox_create $swire [$via56 getBlockVia] $x $via_y STRIPE
        } else {
          odb::dbSBox_create $swire [$via56 getTechVia] $x $via_y STRIPE
        }
      }
    }
    incr added
  }
}
puts "reserved channel: $added M6 straps added between the grid's pairs"
