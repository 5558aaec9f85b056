# ----------------------------------------------------------------------
# detail_route.tcl    detailed routing on the global routing guides
# ----------------------------------------------------------------------

source flow/setup.tcl

read_db $results/5_1_grt.odb

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------
# routing
# ----------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/5_2_route_drc.rpt -save_guide_updates -verbose 1

# ----------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------
check_antennas -report_file $reports/5_2_route_antenna.rpt

write_db $results/5_2_route.odb
