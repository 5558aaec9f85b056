# ----------------------------------------------------------------------
# tundra_elenc.tcl    flow settings of the released block
# ----------------------------------------------------------------------

set func_sdc       constraints/tundra_elenc_func.sdc
set shift_sdc      constraints/tundra_elenc_shift.sdc

# outline fixed at RTL freeze, die width and height in um
set fixed_outline  {196.452 130.950}

# largest fanout that repair_design leaves, 0 for no limit
set max_fanout     32

# repair at global routing reroutes only the nets it changed
set incremental_repair 1
