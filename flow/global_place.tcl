# ----------------------------------------------------------------------
# global_place.tcl    port buffers, pins and timing-driven global placement
# ----------------------------------------------------------------------

source flow/setup.tcl

read_db $results/2_floorplan.odb
read_sdc $func_sdc

# The scan enable stays free while placing, so that its net is buffered
# and shift paths are repaired too. The reports hold it at 0 again.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# ----------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------
# A first pass without the pins gives every cell a place. The scan
# enable tree and the port buffers are then built from it, and the pins
# are ordered along their edges toward the cells that use them.
set density 0.60
remove_buffers
global_placement -skip_io -density $density

source flow/scan_enable_tree.tcl
buffer_ports
source flow/pins.tcl

# One timing-driven pass, at 64% overflow: two took four times as long
# on this design and gave no better slack.
global_placement -timing_driven -routability_driven -density $density \
  -timing_driven_net_reweight_overflow 64

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
file mkdir $build/reports
utl::teeFileBegin $build/reports/3_1_global_place_timing.rpt
report_worst_slack -max
report_tns -max
utl::teeFileEnd

# buffers added since the floorplan join the supply nets
global_connect
write_db $results/3_1_global_place.odb
