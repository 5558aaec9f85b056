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

# The incremental route after repair at global routing stops with a
# vertical edge usage of 65535 against 3,400 (GRT-0229, run 15, and again
# on run 15's saved 4_cts.odb in run 17). The edge lies between gcells
# (350, 124) and (350, 125), at x 199.50 to 200.07 um and y 71 um, on the
# left edge of the east macro column between u_out_ram and u_level_ram1.
# The only signal net over it that the repair changed is a new 84-pin
# net of u_idct_col. The count wraps below zero inside the router, which
# the design's inputs cannot mend, so the derivative routes every net
# again after its repair.
set incremental_repair 0

# Hung on the built tree, one buffer below the net above the nearest
# leaf, the SRAM clock pins came 24 to 59 ps after the registers' mean
# at SS (run 15). The buffers are placed before the tree is built, and
# the tree builder balances their branches with the registers'.
set sram_clock_tree balanced

# Without a fanout limit, placement's repair left the scan enable with
# up to 75 pins a buffer, and the repairs after the clock tree hold the
# enable constant, so 247 SE pins came out over the slew limit in run
# 15. Its tree is built at detailed placement for the loads as placed
# and kept dont-touch from there on (flow/scan_enable_clustered.tcl).
set scan_enable_tree clustered

# After routing, one scan input and the shift mode's in-phase crossings
# from the register file to apb_prdata came out 7 to 10 ps short of hold
# (run 17), where global routing had estimated them above 6 ps. The ECO
# adds hold buffers on the extracted layout up to this margin, in ps,
# and then routes the layout again, which moves hold by a few ps.
set eco_hold_margin 10
