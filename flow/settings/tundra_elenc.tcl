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

# SRAM clock buffers hung on the register tree after it is built
set sram_clock_tree hung

# scan enable split by tile at global placement, then repaired to the
# fanout limit like any net
set scan_enable_tree tile

# no hold buffers after routing, only threshold swaps
set eco_hold_margin 0
