# ----------------------------------------------------------------------
# eco.tcl    extracted timing and design rules of the routed layout
# ----------------------------------------------------------------------

# Repair after routing is not part of this flow yet. Both attempts at
# incremental routing of repaired nets failed on this design (run 05):
# the router crashed on nets whose pins had moved, and with unchanged
# cells locked it reported 990,000 violations at 60%. Design rules and
# hold therefore keep their margins before routing, and this stage
# reports the routed layout on extracted parasitics and passes it on.
set corners {slow fast}
source flow/setup.tcl

# The database goes on before extraction, which drops the router's
# patches.
read_db $results/5_2_route.odb
write_db $results/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc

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

# ----------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------
utl::teeFileBegin $reports/5_3_eco_routed.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
utl::teeFileEnd

utl::redirectFileBegin $reports/5_3_eco_routed_electrical.rpt
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd
