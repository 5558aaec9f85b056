.. ======================================================================
.. 17_x4_closure_pass.rst    derivative's scan enable, SRAM clocks, hold
.. ======================================================================

=====================================================
Run 17: scan enable, SRAM clocks and hold after route
=====================================================

1 Run
=====

The derivative was built from the floorplan to GDS with
``make DESIGN=tundra_elenc_x4 rebuild THREADS=8`` on the flow of commit
f341d83 (without its fix of the scan enable buffers' supply pins), in 37
min 25 s at 13.4 GB, and signed off with ``signoff run
signoff/tundra_elenc_x4.toml`` in 13 min 48 s at 10.9 GB. Two changes
were judged against run 15:

- The scan enable's tree is built at detailed placement for the loads as
  placed and set dont-touch (``flow/scan_enable_clustered.tcl``).
- The SRAM clock buffers are placed before the tree is built, so that the
  tree builder balances their branches with the registers' (setting
  ``sram_clock_tree balanced`` in ``flow/cts.tcl``).

2 Scan enable
=============

Run 15's tree was what placement's repair left, without a fanout limit:
leaf buffers with up to 75 SE pins over 23 x 13 um, which the later repairs
never saw, since they hold ``scan_en`` at 0. The new tree takes out every
buffer behind the port and bisects the 10,840 SE pins by place. The flow
log of this run reads::

   scan enable: 10840 pins, 259 buffers taken out
   scan enable level 0: 525 BUFx6f_ASAP7_75t_L, 1 to 22 pins each
   scan enable level 1: 77 BUFx12f_ASAP7_75t_L within 60 um
   scan enable level 2: 16 BUFx12f_ASAP7_75t_L within 120 um
   scan enable level 3: 2 BUFx12f_ASAP7_75t_L within 240 um
   scan enable level 4: 1 BUFx12f_ASAP7_75t_L within 480 um
   scan enable: 4 trunk levels, 4 repeaters from the port

At placement its worst slew was 130 ps, and 10,440 of its 11,465 pins lay
between 50 and 75 ps. Sign-off found no slew miss at SS, TT or FF, against
250 at SS in run 15, and reported the pending row as having nothing under
it.

The run showed one fault of the new tree: global_connect skips cells that
are set dont-touch, so the 625 buffers' supply pins were left on no net
(sign-off ``grid`` failed, and ``ir`` could not count their current).
Commit f341d83 connects them before they are set dont-touch.

3 Clock arrivals
================

The arrivals of ``core_clk``'s sinks after the tree, at SS with the
placement estimate and the clock wires on M5, are given in the following
table against run 15's database.

==========================  ===============  ===============
Figure                      Run 15           Run 17
==========================  ===============  ===============
earliest sink, ps           292.1            311.2
latest sink, ps             407.4            366.3
latest SRAM clock pin, ps   407.4            340.5
mean, ps                    332.9            338.3
==========================  ===============  ===============

Hung on the built tree one buffer below the net above the nearest leaf,
each SRAM branch had one buffer driving 25 to 50 fF more than a leaf's
flops see, and came 30 to 60 ps late. Placed first, each SRAM buffer's
input is a sink of the core tree beside the clock gates, and the tree
builder's delay buffers balance it. On the final layout the own clocks
check passed::

   PASS clocks utilization=52.4% starting=47.0% core_clk: sinks=10583 insertion=277.3..345.4ps mean=304.6ps skew=68.1ps worst_off_mean=40.8ps window=47.0ps ...

against a skew of 99.5 ps and 59.2 ps from the mean in run 15. The rest of
the spread lies in the register tree itself. At placement its latest
sinks were storage registers of ``u_transpose_inv`` and
``u_transpose_fwd``, the densest register arrays, and its earliest the
read registers of ``u_transpose_inv``.

4 Hold after routing
====================

The flow's stage figures, setup at SS and hold at FF, are given in the
following table.

=========================  =========  =========  ==========================
Stage                      Setup ps   Hold ps    Note
=========================  =========  =========  ==========================
detailed placement         +26.8      +11.2      ideal clocks
clock tree and repair      +11.5      +5.0
global routing, repaired   -6.7       +6.4       0 overflow
detailed routing           -22.8      -3.8       0 violations, extracted
threshold ECO              +8.6       -3.8       extracted
=========================  =========  =========  ==========================

Sign-off failed ``slack`` on hold alone::

   fail hold/func/FF: -0.010139 ns (at least 0), scan_in[2] to u_core/u_recon/pred_lanes[10]$_DFF_P_/SI; 1 of 22143 endpoints miss
   fail hold/shift/FF: -0.010139 ns (at least 0), scan_in[2] to u_core/u_recon/pred_lanes[10]$_DFF_P_/SI; 30 of 22144 endpoints miss, by 0.1482 ns in all

The scan input's capture flop is clocked 27 ps after the mean at FF, which
the port budget counts from. The other 29 misses are shift-mode crossings
from ``u_regs/acknowledge_read_data`` to ``u_apb_if/apb_prdata``, timed in
phase, 7 to 9 ps short. Global routing had estimated every one of them
above 6 ps.

These are fixed after routing by ``flow/eco_hold.tcl`` (commit c7565fb). Tried on
this run's routed database, the first form added three delay cells and
routed only the changed nets again. Detailed routing then stopped on a pin
of an untouched net::

   [ERROR DRT-1231] Pin u_core/u_level_store/data0\[10\]$_DFFE_PP_/SE does not have access point

The second form, with a margin of 10 ps, routes every net again on the new
guides. It gave the following figures (24 min 41 s, 15.7 GB).

===============================  =========  =========
Step                             Setup ps   Hold ps
===============================  =========  =========
routed, before the ECO           -22.8      -9.3
hold buffers, routed again       -27.5      +8.8
threshold swaps (31 cells)       +6.5       +8.9
===============================  =========  =========

Hold is judged here with the scan enable free and the crossings in phase,
hence the -9.3 ps. The 84 delay cells lie in ``u_regs`` and on the
scan input. None of the five worst setup paths of each clock after the swaps passes
through one of them (the worst runs from ``u_quant/out_qp`` to
``u_dequant/product_sum``), so the 4.7 ps that setup lost before the swaps
is taken to come from the new route, which the swaps then closed.

5 GRT-0229
==========

Run 15's 4_cts.odb was routed again with the incremental route after repair
forced on. It stopped exactly as in run 15::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (350, 124) usage=65535 limit=3400

The gcells are 0.57 um, so the edge lies at x 199.50 to 200.07 um and y
70.7 to 71.3 um. That is the left edge of the east macro column (the
macros start at x 200.07 um), between ``u_out_ram`` and ``u_level_ram1``.
Of the 677 nets that the repair changed, the only signal net over that
place is a new 84-pin net of ``u_idct_col``, spanning x 186.9 to 207.5 um and
y 66.3 to 72.0 um. A usage of 65535 is a 16-bit count that went below zero inside
the router, and the design's inputs cannot mend it. The derivative keeps
the full route after repair, with that reason in its settings file.

6 Not checked
=============

The run was not recorded, and its layout is not the derivative's final
one. The fixed tree and the hold session were first run together in
run 18.
