# ----------------------------------------------------------------------
# eco.tcl    hold and slew repair on extracted parasitics
# ----------------------------------------------------------------------

set corners {slow fast}
source flow/setup.tcl

read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------
# parasitics
# ----------------------------------------------------------------------
# The extraction annotates one corner only, so the SPEF is read back
# into each corner.
set spef $results/5_3_eco_routed.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

utl::teeFileBegin $reports/5_3_eco_before.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

# ----------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------
# Cells as routed, so that the nets of every new, moved or resized cell
# can be found afterwards.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Slew is repaired with a margin for the extraction's spread, and hold
# as in the earlier stages: the scan enable free, its own paths left out.
global_route -start_incremental
set_max_fanout 32 [current_design]
repair_design -slew_margin 10 -cap_margin 10
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin 4
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells move: the others are locked meanwhile, so
# that few routed nets are disturbed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
global_connect

# ----------------------------------------------------------------------
# routing
# ----------------------------------------------------------------------
detailed_route -output_drc $reports/5_3_eco_drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $reports/5_3_eco_antenna.rpt

write_db $results/5_3_eco.odb
