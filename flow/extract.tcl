# ----------------------------------------------------------------------
# extract.tcl    parasitics of the routed layout for the ECO
# ----------------------------------------------------------------------

# A session of its own, because extraction drops the router's patches
# from the database in memory, which is therefore never written here.
source flow/setup.tcl

read_db $results/5_2_route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
