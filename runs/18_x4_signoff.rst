.. ======================================================================
.. 18_x4_signoff.rst    derivative's closure run and its sign-off
.. ======================================================================

==========================================
Run 18: the derivative signed off
==========================================

1 Run
=====

The derivative was built with ``make DESIGN=tundra_elenc_x4 rebuild
THREADS=8`` on the flow of commit c7565fb, which adds the hold session of
run 17 to the fixes of commit f341d83. Its settings had changed, so every
stage from the floorplan ran again on the frozen netlist. It reached GDS in
56 min 8 s with 15.5 GB as the largest resident set, and its final
database has SHA-256 ``19c481427bf5de6e...``. Sign-off then ran with
``signoff run signoff/tundra_elenc_x4.toml --record`` in 15 min 10 s at
8.9 GB, and gave::

   SIGNOFF PASS tundra_elenc_x4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record is the derivative's rows in ``runs/signoff.csv``.

2 Stages
========

The flow's own figures, setup at SS and hold at FF, are given in the
following table. Up to global routing they equal run 17's.

=========================  =========  =========  ==========================
Stage                      Setup ps   Hold ps    Note
=========================  =========  =========  ==========================
detailed placement         +26.8      +11.2      ideal clocks
clock tree and repair      +11.5      +5.0
global routing, repaired   -6.7       +6.4       0 overflow
detailed routing           -22.8      -9.3       0 violations, extracted;
                                                 hold with the enable free
hold session, routed       -21.5      +8.6       85 delay cells
again
threshold ECO              +6.6       +8.6       33 cells to SLVT
sign-off, worst corner     +6.6       +7.8       SS setup, FF hold
=========================  =========  =========  ==========================

3 Worst paths
=============

The five worst setup paths at SS in ``func`` mode all run from the rate
control's history pointer into its history registers, as listed in the
following table.

==========  =========================================  ================================================
Slack ps    Startpoint                                 Endpoint
==========  =========================================  ================================================
+6.6        ``u_rate_ctrl/count_pointer[0]``           ``u_rate_ctrl/g_history[0].stored[16]``
+6.9        ``u_rate_ctrl/count_pointer[0]``           ``u_rate_ctrl/g_history[2].stored[16]``
+7.9        ``u_rate_ctrl/count_pointer[0]``           ``u_rate_ctrl/g_history[12].stored[16]``
+11.0       ``u_rate_ctrl/count_pointer[0]``           ``u_rate_ctrl/g_history[11].stored[16]``
+11.2       ``u_rate_ctrl/count_pointer[0]``           ``u_rate_ctrl/g_history[10].stored[16]``
==========  =========================================  ================================================

The five worst hold paths at FF are the same in both modes. They start at
input ports and end at the port registers or at a scan input, as listed in
the following table. They were 8 to 10 ps short in run 17 before the hold
session.

==========  ====================  ==============================================
Slack ps    Startpoint            Endpoint
==========  ====================  ==============================================
+7.8        ``base_comp[1]``      ``u_in_buffer/base_comp_pin[1]``
+7.8        ``base_comp[0]``      ``u_in_buffer/base_comp_pin[0]``
+8.0        ``src_data[14]``      ``u_in_buffer/src_data_pin[14]``
+8.1        ``scan_in[3]``        ``u_idct_row/g_four.held[3][13]`` (SI)
+8.3        ``src_data[26]``      ``u_in_buffer/src_data_pin[26]``
==========  ====================  ==============================================

The hold buffers sit on the shift mode's crossings into ``apb_prdata``,
timed in phase at the 10 ns shift period, and on one scan input. In the
functional mode those crossings have the 941 ps bound and no hold check,
and none of the paths of the tables above passes through a cell that the
hold session added. Setup moved from -22.8 to -21.5 ps with the session's
new route, and the swaps closed it.

4 High-fanout nets
==================

Each class of high-fanout net is built as given in the following table.
The worst slew is at SS on the final layout, read by
``scripts/net_class_slew.tcl`` with the flow's extraction and the scan
enable free.

==============================  ================================================  ============
Class                           How it is built, and why                          Worst slew
==============================  ================================================  ============
Scan enable (11,465 pins)       Own clustered tree at detailed placement, set     0.129 ns
                                dont-touch: the later repairs hold it constant.
Resets (313 pins)               Synchronous, from the two synchronizers through   0.170 ns
                                two gates, buffered by slew repair like data,
                                since they are timed.
Clock-gate enables (216 pins)   One gate for each enable, so each net is short;   0.178 ns
                                repaired like data.
Array selects (12,617 pins)     Slew and capacitance repair without a fanout      0.308 ns
                                limit: a limit of 32 strung fanout buffers
                                seven deep into them (-357 ps, run 14).
SRAM addresses (227 pins)       Registers beside the macros' pins, repaired       0.177 ns
                                like data, with hold cells at the pins.
==============================  ================================================  ============

The array selects come within 12 ps of the 0.32 ns limit at SS, at
``u_transpose_inv/_5702_/B2``. Sign-off's worst slew is the same pin at
0.308 ns.

5 Own checks
============

``make DESIGN=tundra_elenc_x4 own-checks`` on the final layout gave::

   PASS four_state unknown=0 samples=552 from=4_pclk_cycles netlist=1_2_yosys.v
   PASS four_state unknown=0 samples=552 from=4_pclk_cycles netlist=6_final.v
   PASS scan_shift chains=16 flops=10650 length=665..666 out_errors=0/1030 flop_errors=0/170400 netlist=6_final.v
   PASS vt_share slvt=13.0% limit=32% cells=76080 lvt=66208 slvt=9872 rvt=0 design=6_final.odb
   PASS clocks utilization=52.4% starting=47.0% core_clk: sinks=10583 insertion=278.1..345.2ps mean=304.8ps skew=67.1ps worst_off_mean=40.4ps window=47.0ps ...

and the rebuild's channel check gave ``pass no block shape on M7 in the
reserved channel``. Against run 15, the core tree's skew fell from 99.5 to
67.1 ps and the worst sink from 59.2 to 40.4 ps off the mean; sign-off's
port registers' skew is 14.6 ps of 47 ps. The layout picture
``doc/layout_x4.png`` is this run's.

Each own check was then seen to fail on a bad input made from this run's
layout, with ``make DESIGN=tundra_elenc_x4 own-checks-selftest
check-m7-selftest``::

   PASS clocks-selftest: the moved register was found
   PASS four_state-selftest: the unknown src_ready was found
   PASS scan_shift-gate-selftest: the clock gate that does not open in shift was found
   PASS scan_shift-selftest: the swapped flops were found
   PASS vt_share-selftest: the SLVT excess was found
   M7 channel check rejected the wire in the channel

6 Not checked
=============

This run was made in the development checkout, whose ``build/`` held
run 17's stages. A rebuild from a clean checkout is the release run. The
sign-off mutant check still counts the two survivors (29 of 30 and 19 of
20), since it runs only the bench's ten runs; ``make mutant-tests``
kills both.
