.. ======================================================================
.. 16_release_rebuild.rst    released block rebuilt after the derivative
.. ======================================================================

==================================================
Run 16: the released block after the derivative
==================================================

1 Run
=====

The derivative changed files that the released block's build reads: the
RTL's ``LANES = 4`` code and ``elenc_regs`` (commit cd675dc), the package's
four-lane inverse row latency (8976f21), the Makefile and the flow's
design selection (cd6a91a), the fanout limit as a setting (0728e85) and the
incremental route as a setting (1b1b1e6). The released block is judged by
the SHA-256 of its final database, so after these changes it was rebuilt
from clean checkouts with an empty ``build/`` link to a cache folder and an
empty home folder, on 8 threads. The results are given in the following
table.

========  =====================================  ==============================  ==========
Commit    Run                                    Final database SHA-256          Result
========  =====================================  ==============================  ==========
cd6a91a   floorplan to final from release 1.0's  ``38d152dc0e949707...``         equal
          netlist (run 13)
0728e85   ``make signoff``, stopped after the    ``38d152dc0e949707...``         equal
          flow
1b1b1e6   ``make signoff``                       ``38d152dc0e949707...``         equal
========  =====================================  ==============================  ==========

The run of commit 0728e85 reached GDS in 35 minutes and was stopped in its
sign-off, because commit 1b1b1e6 changed ``flow/global_route.tcl`` next.

2 Result of commit 1b1b1e6
==========================

``make signoff THREADS=8`` rebuilt the layout from synthesis to GDS and
ran the sign-off command, the own checks, the hand-off excerpts and the
models' comparison. Its verdict::

   SIGNOFF PASS tundra_elenc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

It took 55 min 4 s with 11.6 GB as the largest resident set and ended
with exit status 0. The own checks and the models' comparison gave::

   PASS four_state unknown=0 samples=552 from=4_pclk_cycles netlist=1_2_yosys.v
   PASS four_state unknown=0 samples=552 from=4_pclk_cycles netlist=6_final.v
   PASS scan_shift chains=16 flops=9392 length=587..587 out_errors=0/1024 flop_errors=0/150272 netlist=6_final.v
   PASS vt_share slvt=13.7% limit=32% cells=63380 lvt=54694 slvt=8686 rvt=0 design=6_final.odb
   PASS clocks utilization=52.4% starting=47.0% core_clk: sinks=9325 insertion=251.0..324.5ps mean=280.4ps skew=73.4ps worst_off_mean=44.1ps ...
   PASS views_ss_setup 343 ports, worst difference -0.2 ps (limit +1.0)
   PASS views_ff_hold 341 ports, worst difference -0.2 ps (limit +1.0)

The rebuilt views equal the committed ones (sign-off's ``rebuilt`` check,
3 of 3).

The ``lock`` check has nothing to compare in a checkout that stands alone,
and passes in the development checkout. The bench passed its ten runs with
the locked testbench unchanged, and the ``record`` check found every
figure equal to the committed ``runs/signoff.csv``, so every figure of
release 1.1 in the README still holds.
