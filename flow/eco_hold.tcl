# ----------------------------------------------------------------------
# eco_hold.tcl    hold buffers on the extracted routed layout
# ----------------------------------------------------------------------

# A session ahead of the threshold swaps, where the design's settings
# ask for it (eco_hold_margin above 0). Hold is judged at both corners on
# the extracted parasitics as at global routing, with the scan enable
# free and the crossings in phase, so that the shift mode's paths count
# too. Where an endpoint is under the margin, delay cells are added and
# legalized around the locked rest, and the layout is routed again from
# the new global routing.
set corners {slow fast}
source flow/setup.tcl

if {$eco_hold_margin <= 0} {
  puts "ECO hold: no margin set, nothing to do"
  exit 0
}

read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
foreach corner $corners {
  read_spef -corner $corner $results/5_2_route.spef
}
set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
time_crossings_in_phase
utl::teeFileBegin $reports/5_3_hold_before.rpt
report_worst_slack -min
report_tns -min
utl::teeFileEnd
set hold_before [worst_slack -min]

if {$hold_before >= $eco_hold_margin} {
  puts [format "ECO hold: worst %.1f ps, at or above the margin of %.1f ps" $hold_before $eco_hold_margin]
  write_db $results/5_3_1_hold.odb
  file copy -force $results/5_2_route.spef $results/5_3_1_hold.spef
  exit 0
}

# ----------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
with_hold_cells {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
}

# new cells are legalized around the locked rest
set new_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_insts $name]} {
    lappend new_insts $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "ECO hold: [llength $new_insts] cells added: [lrange $new_insts 0 19]"

global_connect
global_route -end_incremental -congestion_report_file $reports/5_3_hold_congestion.rpt

# The router stopped on pins of untouched nets without access points
# (DRT-1231) when only the changed nets were routed again, so every net
# is routed again on the new guides.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/5_3_hold_drc.rpt -verbose 1
check_antennas -report_file $reports/5_3_hold_antenna.rpt

write_db $results/5_3_1_hold.odb

# extraction drops the router's patches, so it follows the write
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_3_1_hold.spef
read_sdc $func_sdc
foreach corner $corners {
  read_spef -corner $corner $results/5_3_1_hold.spef
}
utl::teeFileBegin $reports/5_3_hold_after.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -min
utl::teeFileEnd
