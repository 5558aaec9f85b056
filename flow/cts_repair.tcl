# ----------------------------------------------------------------------
# cts_repair.tcl    repair after the clock trees, at two corners
# ----------------------------------------------------------------------

set corners {slow fast}
source flow/setup.tcl

read_db $results/4_1_cts_tree.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# ----------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------
# Port budgets count from the mean arrival of the built trees.

# Setup is repaired with the scan enable at 0, as sign-off times it. Held
# free, its paths into pclk flops start at the core tree's mean latency,
# which the crossing bound ignores at the capture end, and they would
# read 300 ps short although they belong only to the 10 ns shift mode.
estimate_parasitics -placement
if {$max_fanout > 0} {
  set_max_fanout $max_fanout [current_design]
}
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 10

# Hold is repaired with the enable free, so that shift paths get it too.
# Sign-off never times the enable itself, which is constant in either
# mode, so its own paths are left out here. Global routing repairs hold
# again to the same margin on its own estimate; the margin covers the
# largest gap between the flow's hold slack and sign-off's seen in run
# 06 (7 ps at the SRAM data pins, 5 ps at scan inputs).
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
time_crossings_in_phase
with_hold_cells {
  repair_timing -hold -hold_margin 10
}
detailed_placement
check_placement

# clock and repair buffers join the supply nets
global_connect
write_db $results/4_cts.odb

# ----------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------
read_sdc $func_sdc
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

utl::teeFileBegin $reports/4_cts_timing.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_design_area
utl::teeFileEnd

utl::redirectFileBegin $reports/4_cts_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1
utl::redirectFileEnd
