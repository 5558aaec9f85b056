.. ======================================================================
.. 14_x4_placement.rst    derivative's placement and its long paths
.. ======================================================================

===============================================
Run 14: placement of the derivative
===============================================

1 First placement
=================

The netlist of run 13 was placed with the released block's flow and
settings in the outline that the floorplan rule gives at 47%: die 210.600
x 140.400 um (29,568 um2), core 206.280 x 136.080 um, M7 channel from x =
70.192 to 140.400 um. The floorplan check passed (utilization, aspect,
macro places and facing, keep-outs, pin edges, channel, grid), and so did
the constraint check in both modes and ``signoff --early``. Scan stitching
gave 16 chains of 652 to 653 flip-flops with two lockup latches.

Placed timing at SS, with scan flip-flops, clock gates, 5% OCV, 28 ps of
uncertainty and ideal clocks, was -119.1 ps (TNS -17,711 ps, 473
endpoints), against -47 ps allowed at this stage. The failing endpoints
are grouped by unit in the following table.

====================================  ========  =========  =========
Start and end unit                    Worst ps  Endpoints  TNS ps
====================================  ========  =========  =========
u_transpose_inv to u_idct_row         -119.1    84         -5,351
u_mapper to u_mapper                  -95.8     13         -1,006
u_rate_ctrl to u_rate_ctrl            -90.1     83         -3,809
u_transpose_fwd to u_transpose_fwd    -85.4     76         -2,135
u_transpose_inv to u_transpose_inv    -78.5     37         -918
u_idct_col to u_idct_col              -69.5     71         -2,108
u_quant to u_dequant                  -46.7     81         -1,783
u_in_buffer to u_mapper               -29.8     28         -602
====================================  ========  =========  =========

Every path in the table starts at a select or index register and spends
300 to 760 ps in a string of BUFx2 cells of fanout 26 to 32 before its
logic. The worst path, from the inverse array's read index bit 0 (the
phase of the inverse row pass) to an odd sum of the inverse row pass::

   u_core/u_transpose_inv/rd_index[0]$_SDFFE_PP0P_/QN   73.2
   u_core/u_idct_row/place2583/Y   BUFx10               195.8
   u_core/u_idct_row/fanout3518/Y  BUFx2  fanout 31     286.5
   u_core/u_idct_row/fanout3517/Y  BUFx2  fanout 26     393.1
   u_core/u_idct_row/fanout3515/Y  BUFx2  fanout 32     507.4
   ... 11 cells of adder logic
   u_core/u_idct_row/g_four.odd_sum[1][22]$_DFF_P_/D    982.9   slack -119.1

The flow's routability estimate gave an overflow of 6.53 in 115 tiles
(0.13%), and a trial global route of the placed design ended without
overflow (M2 45%, M3 30%, M4 25%, M5 3%, M6 6%, M7 0.3%). The layout
picture showed the units in the data-flow order of the plan, with the
mapper and the forward pass in the west and the inverse passes east of
the channel.

2 RTL change
============

The phase of the four-lane inverse row pass selected all 256 bits of its
input line in front of the products. In ``LANES = 4`` code only, the
selected inputs, the outer sum and difference and the phase are now
registered before the products (commit 8976f21). The pass takes one more
cycle, the four-lane latency becomes 69 cycles, and the specification
states that figure. All ten bench runs pass at ``LANES = 4``.

The other groups lie in code that both lane counts elaborate (the mapper's
piece select, the rate control's count pointer, the transposition arrays'
read selects), where the released block is frozen. Their logic is short,
and their loss was the string of fanout buffers.

3 Fanout buffering
==================

With the new netlist and the released settings, placement read worse,
-357.2 ps, on a path from ``u_transpose_fwd/write_column`` through seven
fanout buffers in series into the read multiplexer. The released flow
sets a fanout limit of 32 before ``repair_design``, which splits a net of
200 loads into a chain rather than a tree, and ``repair_timing`` did not
undo it. Detailed placement and its repair were run from the same stitched
database with other settings, with the results in the following table.

===============================================  ========  =========  ========
Repair before detailed placement                 WNS ps    TNS ps     Area um2
===============================================  ========  =========  ========
fanout limit 32 (released)                       -357.2    -57,857    13,966
fanout limit 64                                  -56.6     -200       13,929
gain buffering (deprecated ``-buffer_gain 4``)   -139.2    -10,747    15,250
no fanout limit, slew and capacitance repair     +26.0     0          13,897
===============================================  ========  =========  ========

The derivative's flow settings now give no fanout limit
(``max_fanout 0`` in ``flow/settings/tundra_elenc_x4.tcl``), and the
released block keeps 32. The flow's placement of run 15 then reads +27.1
ps (TNS 0) and hold +11.2 ps with ideal clocks, at 50% utilization. The
estimate showed 16 input pins of the inverse array's read multiplexer up
to 9 ps over the 320 ps slew limit, which the repair at global routing
takes with its 25% margin.

4 Not checked
=============

Slew after routing without the fanout limit is judged only by run 15's
sign-off. The gain buffering was tried on one netlist only.
