# ----------------------------------------------------------------------
# finish.tcl    fill, final database, netlist, chains and reports
# ----------------------------------------------------------------------

set corners {slow fast}
source flow/setup.tcl
source flow/scan_trace.tcl

read_db $results/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc

# ----------------------------------------------------------------------
# fill
# ----------------------------------------------------------------------
# each threshold has fillers of its own, to continue its implant
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement

# ----------------------------------------------------------------------
# views
# ----------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $fillers $results/6_final.v

set lengths [write_scan_chains $results/scan_chains.txt]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan chains differ by more than one flop"
}

# ----------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------
# The extraction annotates one corner only, so the SPEF is read back
# into each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
}

set reports $build/reports
file mkdir $reports

utl::teeFileBegin $reports/6_final_timing.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_design_area
utl::teeFileEnd

utl::redirectFileBegin $reports/6_final_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/6_final_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
