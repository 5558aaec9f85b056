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

A first ``signoff run signoff/tundra_elenc.toml`` on this layout was cut
off after nine minutes. What it reached is given in the following table.

================  =======  ====================================================
Check             Verdict  Figure or cause
================  =======  ====================================================
lock, design      PASS
placement, grid   PASS
lvs               PASS     metal and vias traced to every pin
parasitics        PASS
corners           PASS
structure         FAIL     lockup latches and ignored APB inputs not listed
crossings         FAIL     1,610 crossings without an entry
electrical        FAIL     249 pins over the 0.32 ns slew limit at SS, worst
                           0.364 ns in ``u_curve_store``
slack             FAIL     hold -10.1 ps at FF; shift setup -4.4 ns on the
                           reset inputs
coverage          ERROR    Verilator's coverage build fails on a ``fork`` of
                           the bench (``__Vfork_1__sync`` not declared)
size, equiv       ERROR    the synthesized netlist was missing during the run
================  =======  ====================================================

The configuration now lists the lockup latches, the ignored APB inputs and
every crossing with its reason, and the shift-mode constraints bound the
reset inputs by ``set_max_delay`` alone, which ``signoff --early`` passes
in both modes. A second full run on this layout is recorded in the run
table once it ends.

5 Next
======

Order each chain by clock gate so that a chain does not mix gated and free
branches, repair hold and slew after routing, and rebuild from the current
RTL.
