# ----------------------------------------------------------------------
# eco_hold.tcl    hold buffers on the extracted routed layout
# ----------------------------------------------------------------------

# Sourced by eco.tcl after the threshold swaps, where the design's
# settings ask for it (eco_hold_margin above 0). Hold is judged at every
# corner on the extracted parasitics as at global routing, with the scan
# enable free and the crossings in phase, so that the shift mode's paths
# count too. Only where an endpoint is under the margin are delay cells
# added. All other cells stay locked while the new ones are legalized,
# and only the nets whose pins changed are routed again.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
time_crossings_in_phase
set hold_paths [find_timing_paths -path_delay min -group_path_count 1]
set hold_before [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : 1e6}]
unset hold_paths
puts [format "ECO hold: worst %.1f ps against a margin of %.1f ps" $hold_before $eco_hold_margin]

if {$hold_before < $eco_hold_margin} {
  set old_insts {}
  foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] 1
  }
  set old_masters {}
  foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
  }

  # ----------------------------------------------------------------------
  # repair
  # ----------------------------------------------------------------------
  global_route -start_incremental
  with_hold_cells {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
  }

  # new cells are legalized around the locked rest
  set new_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]]} {
      lappend new_insts $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  # nets whose pins changed lose their wires and are routed again
  set dirty {}
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set dirty [$net getName] $net
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_masters $name] && [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set dirty [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $dirty {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO hold: [llength $new_insts] cells added, [dict size $dirty] nets routed again"
  global_connect
  global_route -end_incremental
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
  check_antennas -report_file $reports/5_3_eco_antenna.rpt
}
read_sdc $func_sdc
