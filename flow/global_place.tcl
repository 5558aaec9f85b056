# ----------------------------------------------------------------------
# global_place.tcl    port buffers, pins and timing-driven global placement
# ----------------------------------------------------------------------

source flow/setup.tcl

read_db $results/2_floorplan.odb
read_sdc $func_sdc

# Scan enable and test mode stay free while placing, so that their nets
# are buffered and shift paths are repaired too. The reports hold them
# at their functional values again.
unset_case_analysis [get_ports {scan_en test_mode}]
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

global_placement -timing_driven -routability_driven -density $density

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# buffers added since the floorplan join the supply nets
global_connect
write_db $results/3_1_global_place.odb
