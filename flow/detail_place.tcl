# ----------------------------------------------------------------------
# detail_place.tcl    repair, legalization and placement reports
# ----------------------------------------------------------------------

source flow/setup.tcl

read_db $results/3_2_scan_stitch.odb
read_sdc $func_sdc

# The scan enable stays free while placing, so that its net is buffered
# and shift paths are repaired too. The reports hold it at 0 again.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# ----------------------------------------------------------------------
# scan enable
# ----------------------------------------------------------------------
# Where the settings ask for it, the scan enable's tree is built here for
# the loads as placed, and no later repair changes it.
if {$scan_enable_tree eq "clustered"} {
  source flow/scan_enable_clustered.tcl
}

# ----------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------
# The select lines of the transposition and zigzag arrays reach over a
# hundred loads. Split at max_fanout, their routed slew stays within the
# limit, which placement estimates alone missed by 40%. A limit of 0
# leaves the splitting to the slew and capacitance repair.
estimate_parasitics -placement
if {$max_fanout > 0} {
  set_max_fanout $max_fanout [current_design]
}
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

# ----------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

utl::teeFileBegin $reports/3_place_timing.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
utl::teeFileEnd

utl::redirectFileBegin $reports/3_place_paths.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/3_place_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# threshold mix, taps left out
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set mix [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
set file [open $reports/3_place_vt.rpt w]
puts $file $mix
close $file
puts $mix

# buffers added since global placement join the supply nets
global_connect
write_db $results/3_place.odb
