# ----------------------------------------------------------------------
# global_route.tcl    global routing and repair on routed parasitics
# ----------------------------------------------------------------------

set corners {slow fast}
source flow/setup.tcl

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------
# global routing
# ----------------------------------------------------------------------
# M2 and M3 keep more room for pin access, which eases detailed
# routing. M7 loses a third of its tracks to the reserved channel, whose
# blockage the router reads from the floorplan.
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.20

global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/5_1_congestion.rpt

# ----------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------
estimate_parasitics -global_routing
utl::teeFileBegin $reports/5_1_grt_before_repair.rpt
report_worst_slack -max
report_worst_slack -min
utl::teeFileEnd

# Setup is repaired with the scan enable at 0, as sign-off times it, and
# hold with the enable free, so that shift paths get it too. The
# enable's own paths are constant in either mode and left out. The hold
# margin covers the largest gap between the flow's hold slack and
# sign-off's seen in run 06 (7 ps at the SRAM data pins).
# Routed slew came out up to 30% above the global routing estimate in
# run 05, so slew and capacitance keep a margin here.
if {$incremental_repair} {
  global_route -start_incremental
}
if {$max_fanout > 0} {
  set_max_fanout $max_fanout [current_design]
}
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 5
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
time_crossings_in_phase
with_hold_cells {
  repair_timing -hold -hold_margin 10
}
read_sdc $func_sdc
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
if {$incremental_repair} {
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_after_repair.rpt
} else {
  global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion_after_repair.rpt
}

# repair buffers join the supply nets
global_connect
write_db $results/5_1_grt.odb

# ----------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------
estimate_parasitics -global_routing

utl::teeFileBegin $reports/5_1_grt_timing.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_design_area
utl::teeFileEnd

utl::redirectFileBegin $reports/5_1_grt_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/5_1_grt_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
