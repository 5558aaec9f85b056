.. ======================================================================
.. 22_eco1.rst    ECO 1, APB reset, on both frozen databases
.. ======================================================================

================================================
Run 22: ECO 1, APB reset, on both frozen layouts
================================================

1 Fault
=======

The APB front end reset ``ready_held`` to 1. In the first cycle after the
APB side left reset, ``apb_pready`` was therefore still high, and the
setup decode ignored a setup phase registered at the exit edge. A write
whose setup phase started at the first ``pclk`` edge after ``presetn``
rose completed OKAY after one access cycle with no effect (``QUANT`` kept
0x00000055), and a read returned the previous ``apb_prdata``. While the
APB side was in reset, ``apb_pready`` was forced high and ``apb_pslverr``
low, so a transfer offered then also completed OKAY without effect. Both
blocks carry this RTL. The locked bench's ``apb_reset`` run now sets up
the first transfer after each APB reset at the first or second edge after
``presetn`` rises and offers transfers in reset. On the frozen RTL it
fails with lines such as::

   ERROR 3183.337 ns: APB read at fe4 served in 2 pclk cycles, at least 4 expected
   ERROR 3623.337 ns: APB side in reset completed a transfer without pslverr
   ERROR 5874.337 ns: curve piece fe4 written with 67de1874 in the first transfer after an APB reset (setup at pclk edge 1 after presetn rose) reads 20648d54

2 Change
========

The released block and the derivative are frozen, so the mend is ECO 1
on each block's final database. ``eco/eco1_apb_reset.patch`` changes
``elenc_apb_if.sv`` in a copy of the RTL: ``ready_held`` resets to 0,
``apb_pslverr`` is ``error_held || !rst_n``, ``apb_prdata`` is zero while
``rst_n`` is low, and the read data register clears in reset.
``eco/eco1.tcl`` makes the same change on the frozen ``6_final.odb``:

- an AND2 with ``rst_n`` at the D input of ``ready_held`` and of the 32
  read data registers;
- an AND2 with ``rst_n`` ahead of the port buffer of each
  ``apb_prdata`` bit, and an OR2 with ``!rst_n`` (one inverter) ahead of
  that of ``apb_pslverr``, whose frozen logic gives ``error_held & rst_n``;
- eight BUFx2 that carry ``rst_n`` to the 66 new inputs, one for each
  group of at most 12 by location.

That is 75 cells in each block. They are legalized around the locked
frozen cells, and the frozen flow's extraction, hold session (derivative
only), threshold swaps, fill and GDS stages close the layout as they
close the frozen block (``make ECO=eco1``).

ABC maps some unchanged modules differently when one module changes,
because synthesis numbers its internal names across the design: the
ECO's own synthesis of the released block gave 61,005 cells, with
``u_idct_row``, ``u_recon`` and ``u_curve_store`` mapped anew. The
netlist that sign-off's ``equiv`` check compares with the layout is
therefore the frozen synthesis with the front end's module taken from the
ECO's synthesis (``eco/splice_modules.py``). The ``rtl`` check compares
the layout with the patched RTL itself.

3 Attempts
==========

Both frozen databases were first rebuilt from this repository on a new
machine (15 cores, 47 GB), side by side on 8 threads each. The released
block's final database has release 1.0's SHA-256 ``38d152dc...`` (45
minutes from synthesis), and the derivative's run 18's
``19c481427bf5de6e...`` (75 minutes).

The first ECO of the released block put each new output gate between the
frozen port buffer and the port. The layout routed clean with setup +2.90
ps and hold +0.66 ps in the flow's own timing, but sign-off failed two
checks::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 33 ports meet logic with no buffer or pad between: apb_prdata[0], ...
   FAIL  frozen       8 of 9 items passed
           fail listed: 1 frozen.except names that match no change: FILLER*

The gates were moved ahead of the port buffers, and the ``[frozen]``
table's exception for the fillers was removed, since the check does not
count fill. The second ECO passed both.

The derivative's first ECO routed only the nets that it touched, as the
released block's does. The router stopped at once::

   [ERROR DRT-1231] Pin u_core/u_level_store/data0\[10\]$_DFFE_PP_/SE does not have access point

This is the failure that made the derivative's hold session route every
net again (run 17), on a pin of an untouched net. The ECO script now
routes every net again for the derivative, on the new global routing. Its
layout then routed with 0 violations. The frozen hold session found the
worst hold slack at 8.92 ps, under its margin of 10 ps, added 17 delay
cells and routed every net again, and the threshold swap stage found no
setup miss.

4 Results
=========

The sign-off runs of both ECOs are summarized in the following table.
Each block ran ``make DESIGN=... ECO=eco1 rebuild THREADS=8``, ``make
views-update``, ``make signoff THREADS=8 RECORD=1`` and ``signoff run
signoff/DESIGN_eco1.toml --release`` with its own output folder, the two
blocks side by side. The released block then ran ``make handoff``. The
derivative ran the hand-off targets that follow the views one by one,
beside its ``--release`` run: the models' selftest, the SDC comparison
and its selftest, and the trial chip top and its selftest.

==========================================  ===================================  ===================================
Item                                        ``tundra_elenc``                     ``tundra_elenc_x4``
==========================================  ===================================  ===================================
frozen database rebuilt                     ``38d152dc...``, release 1.0's       ``19c481427bf5de6e...``, run 18's
ECO layout stages                           13 min                               50 min, with the hold session
final database                              ``f1fa281b0a5af80a...``              ``fd4b3f30cb18f6ef...``
``make signoff`` after the layout           SIGNOFF PASS, 30 passed, 20 min      SIGNOFF PASS, 30 passed, 30 min
                                            42 s, 9.8 GB                         57 s, 11.6 GB
``signoff run ... --release``               SIGNOFF PASS, 31 passed, nothing     SIGNOFF PASS, 31 passed, nothing
                                            pending, 12 min                      pending, 16 min
``frozen`` check                            75 cells added, 0 moved, removed     92 cells added (75 and 17 delay
                                            or resized, 144 nets routed again    cells), 0 moved, removed or
                                                                                 resized, 32,883 nets routed again
setup at SS, ``func``                       +2.9 ps (frozen +2.9)                +16.0 ps (frozen +6.6)
hold, worst corner                          +0.66 ps at FF (frozen +0.7)         +8.5 ps at FF (frozen +7.8)
cells placed                                63,455 (frozen 63,380)               76,172 (frozen 76,080)
static IR drop, worse rail                  1.18% (frozen 1.18%)                 1.16% (frozen 1.16%)
power, workload at TT                       74.7 mW (frozen 74.7)                77.4 mW (frozen 77.4)
``equiv``, ``rtl``                          pass; 13 of 29,654 ``rtl`` points    pass; 13 of 33,481 ``rtl`` points
                                            rest on random runs, as frozen       rest on random runs
mutants                                     28 of 30, 18 of 20                   29 of 30, 19 of 20
own checks                                  pass                                 pass
models against sign-off                     worst -0.2 ps, 343 and 341 ports;    worst -0.2 ps, 343 and 341 ports;
                                            both models without margins fail     both models without margins fail
trial chip top                              0 violations, 1,984 pins reached,    the same (116,091 um, 782 vias, as
                                            256 of 256 bus wires in the          in run 21); selftest rejects all
                                            channels, 0 wires within spacing     four (736, 3, bus moved, 440)
                                            of block metal; selftest rejects
                                            all four bad inputs (736, 17, bus
                                            moved, 460)
==========================================  ===================================  ===================================

The abstract of the released block is unchanged, and its timing models
differ from the frozen ones in the APB ports' arcs and margins. The
bench's ``apb_reset`` run passes on both ECOs' RTL and on their
synthesized and final netlists (``gatesim``).

5 CI
====

Two dry runs of ``.ci/run`` on clean clones with an empty home folder
failed and led to fixes. On 00698da ``late-qp`` failed, because its
copies of the frozen RTL failed the locked bench's ``apb_reset`` run::

   FAIL late-qp: held test=apb_reset,seed=14: BENCH FAIL, 11 errors other than the workload's figures

Its copies now take the ECO's patches first. On 22db6d1 at 01:35
``mutant-equiv`` failed although sby proved all three tasks, because sby
pads a one-digit hour (``SBY  1:34:57``) and the pattern allowed one
space. The dry run of e43b8b3 passed in 20 min 28 s (exit 0), partly
beside the derivative's trial top selftest.

6 Not checked
=============

No check compares the layout with the ECO's own synthesis of the whole
block, whose unchanged modules ABC mapped differently. ``equiv`` uses the
spliced netlist and ``rtl`` the patched RTL. No DRC deck was run on the
trial tops merged with the blocks' GDS, and release 2.1 has no release
run from a clean checkout.

After the runs above, ``make own-checks-selftest`` and ``make
check-m7-selftest`` were run on both ECOs' layouts. Every check failed on
its bad input: the unknown ``src_ready``, the swapped scan flops, the
clock gate tied off in shift, the SLVT excess, the register moved to the
clock root and the M7 wire in the channel.
