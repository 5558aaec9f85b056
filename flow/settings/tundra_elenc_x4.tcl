# ----------------------------------------------------------------------
# tundra_elenc_x4.tcl    flow settings of the four-lane derivative
# ----------------------------------------------------------------------

set func_sdc       constraints/tundra_elenc_x4_func.sdc
set shift_sdc      constraints/tundra_elenc_x4_shift.sdc
