.. ======================================================================
.. 04_first_routed_run.rst    first pass to GDS and sign-off
.. ======================================================================

=====================================
Run 04: first pass to GDS
=====================================

1 Run
=====

``make rebuild`` took the RTL of commit 5142adf from synthesis to GDS on 8
threads in 72 minutes: synthesis 5.5, floorplan 0.3, global placement 4.4,
scan stitching 0.2, detailed placement 1.8, clock tree 8, global routing 5,
detailed routing 43, finish 1.5 and GDS 0.5 minutes. The RTL changed after
this run started (commit a5dfe53: curve store, output markers), so this
layout is one RTL step behind the repository, and the sign-off check
``rtl``, which compares the layout with the RTL, is expected to fail on it.

2 Scan
======

Sixteen chains of 586 to 587 flip-flops (9,388 in all) are stitched by
location. The 85 ``pclk`` flip-flops sit in chain 6 between two lockup
latches. The ten synchronizer flip-flops stay out of the chains, so a
first stage drives only its second stage. The chain order and the
inversion parity of each flip-flop are written to ``scan_chains.txt``
beside the database, for the scan shift simulation.

3 Results
=========

The figures at each stage are given in the following table, in ps.

==============================  ===========  ==============  ===============
Figure                          Clock tree   Global route    Final, extracted
==============================  ===========  ==============  ===============
setup WNS at SS                 +10.8        +5.2            +4.9
setup TNS at SS                 0            0               0
hold WNS at FF                  +13.9        -5.0            -10.1
hold TNS at FF                  0            n/a             -28.7
==============================  ===========  ==============  ===============

Global routing ended with no overflow (19.4% of the resources used, 0.17%
on M7), and detailed routing with no violation. ``check-m7-channel`` found
693 shapes on M7 and none in the reserved channel, and its self-test
rejects a copy of the database with one M7 wire in the channel.

The clock tree stage inserted 11,413 hold buffers, because the chains mix
flip-flops of gated and free clock branches up to about 60 ps apart. The
three final hold misses are two writes into ``u_pred_ram`` (-10.1 and
-9.3 ps) and ``scan_in[12]`` into its chain's first flip-flop (-5.3 ps).

4 Sign-off
==========

A first ``signoff run`` was cut off after nine minutes. After the
configuration gained the lockup latches, the ignored APB inputs and every
crossing, and the shift-mode constraints bounded the reset inputs by
``set_max_delay`` alone, a second full run on this layout (with the
synthesized netlist of the same commit) ended in 26 minutes with SIGNOFF
FAIL: 20 checks passed, 8 failed and the goals are open. The failures are
given in the following table.

===========  ==========================================================
Check        Figure or cause
===========  ==========================================================
slack        hold -10.1 ps at FF on three endpoints, 23.4 ps in all;
             setup +4.9 ps at SS
electrical   249 pins over the 0.32 ns slew limit at SS, worst 0.364 ns
             on the curve register fan-out in ``u_curve_store``
clocks       clock pin slew 83.8 ps at TT on 50 of 9,400 pins, against
             60 ps
ir           7.1% on VDD and 7.2% on VSS, against 3%, worst at
             ``u_src_ram`` in the north-west corner
drc          44 markers of M6.W.2 and 18 of V7.M7.EN.1 on the power grid
rtl          3,544 of 9,414 registers differ from the RTL, whose last
             change came after this layout; the cause was not found
coverage     Verilator's coverage build fails on a ``fork`` in the bench
record       ``runs/signoff.csv`` has no row yet
===========  ==========================================================

Lock, size, design, placement, structure, grid, equivalence (6 of 6),
crossings (9 of 9), bench, LVS, parasitics, corners, macros, gate-level
simulation (20 of 20 runs on the synthesized and the final netlist),
power (75.9 mW), routing, constraints, exceptions, SDC and mutants
passed. The run figures were ``synth_cells=59896``,
``die_area_um2=25514``, ``core_area_um2=24124``, ``cell_area_um2=9926.2``
and ``wire_length_um=3.5317e+05``.

The own checks on this layout gave: scan shift PASS (16 chains, 9,388
flip-flops, no error at ``scan_out`` or in any flip-flop), SLVT share PASS
(11.0%), M7 channel PASS, four-state FAIL (``scan_out`` unknown in
functional mode, and the output markers, which the RTL has fixed since),
and clocks FAIL (core_clk skew 88.4 ps, level SRAM clock pins 55.2 ps from
the mean against 47 ps). The four-state simulation of the current RTL's
synthesized netlist passes with no unknown control output.

5 Next
======

Order each chain by clock gate so that a chain does not mix gated and free
branches, gate ``scan_out`` with ``test_mode`` or end each chain on a
flip-flop with reset, repair hold and slew after routing, feed the corner
macros from the grid and redraw its M6 straps and V7 vias, and rebuild from
the current RTL.
