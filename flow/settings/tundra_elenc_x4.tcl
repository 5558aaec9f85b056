# ----------------------------------------------------------------------
# tundra_elenc_x4.tcl    flow settings of the four-lane derivative
# ----------------------------------------------------------------------

set func_sdc       constraints/tundra_elenc_x4_func.sdc
set shift_sdc      constraints/tundra_elenc_x4_shift.sdc

# outline fixed at RTL freeze, die width and height in um
set fixed_outline  {210.600 140.400}

# At four lanes the array selects reach twice the loads. Split at 32 by
# repair_design they became chains of fanout buffers, up to seven deep,
# which repair_timing did not undo (-357 ps at placement). Without the
# limit, slew repair builds their trees and placement closes at +26 ps.
set max_fanout     0

# The incremental route after repair at global routing stopped with an
# vertical edge usage of 65535 (GRT-0229, run 15), so the derivative
# routes every net again after its repair.
set incremental_repair 0
