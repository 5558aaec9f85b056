.. ======================================================================
.. 09_release.rst    release run of release 1.0
.. ======================================================================

==================================
Run 09: release run of release 1.0
==================================

1 Run
=====

``make signoff THREADS=8 RECORD=1`` ran in a fresh clone of commit 2f77a14
with ``build/`` an empty link to a cache folder and an empty home folder,
on the machine of run 08 (15 cores, 48 GB). For its first 40 minutes it
shared the machine with run 08's release sign-off and hand-off run. The
one command built the layout from synthesis, the hand-off views, the full
sign-off run with ``--record``, the own checks, the sign-off excerpts, the
models' comparison and the hold report, and ended with exit status 0::

   SIGNOFF PASS tundra_elenc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS four_state unknown=0 samples=552 from=4_pclk_cycles netlist=1_2_yosys.v
   PASS four_state unknown=0 samples=552 from=4_pclk_cycles netlist=6_final.v
   PASS scan_shift chains=16 flops=9392 length=587..587 out_errors=0/1024 flop_errors=0/150272 netlist=6_final.v
   PASS vt_share slvt=13.7% limit=32% cells=63380 lvt=54694 slvt=8686 rvt=0 design=6_final.odb
   PASS clocks utilization=52.4% starting=47.0% core_clk: sinks=9325 insertion=251.0..324.5ps mean=280.4ps skew=73.4ps ...
   pass  no block shape on M7 in the reserved channel
	Elapsed (wall clock) time (h:mm:ss or m:ss): 2:10:20
	Maximum resident set size (kbytes): 11311032

It took 2 h 10 min 20 s of wall time, and the largest resident set of a
single process was 11.3 GB (GNU time). Every one of the 29 judged checks
passed; ``record`` is not judged in a run that writes the record. The
``runs/signoff.csv`` that the run wrote is byte for byte the committed one
of run 07, so the clone stayed clean. The final database has the SHA-256
``38d152dc0e949707...`` of run 07's and run 08's, and the rebuilt
abstract and timing models are the committed ones.

2 Release sign-off
==================

In the same checkout ``make signoff-full THREADS=8 RELEASE=1`` then ran
``signoff run signoff/tundra_elenc.toml --release`` on that layout, with
nothing in ``signoff/pending``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tundra_elenc: 30 passed; not applicable: frozen, antenna, levels, faults

That run wrote its report to the same folder, ``build/signoff/full``, and
so replaced the report of the first run; the first run's verdict lines
above are from its log.

While this sign-off ran, a forced rebuild of the layout picture's target
(``make -B doc/layout.png``), started by mistake in the same checkout,
rewrote the stage files from synthesis to the clock tree stage in
``build/`` and was stopped during global routing, before it wrote any
routed or final file. Every file that it rewrote has the same SHA-256 as
run 08's file of the same stage, so the sign-off read the same content
throughout. The same sign-off with ``--release`` also passed on run 08's
build, which nothing else touched (runs/08). The layout picture drawn from
this run's final database is byte for byte ``doc/layout.png``.

3 Figures
=========

The release report's figures equal run 07's in every row of the README's
table and of ``runs/signoff.csv``. The main ones are given in the
following table, in ps where not stated.

===============================  =============
Figure                           Run 09
===============================  =============
setup WNS, func, SS              +2.9
setup WNS, shift, SS             +795.8
hold WNS, func, FF               +0.664
hold WNS, shift, FF              +0.664
placed cells                     63,380
cell area                        9,416 um2
utilization                      52.4%
SLVT share                       13.7%
power at TT                      74.7 mW
IR drop, VDD                     1.18%
DRC markers judged               0
router violations                0
hold cells                       1,954 (1,915 HB4xp67, 39 BUFx2)
hold cells into a scan input     924
===============================  =============

The lockup hops of chain 11 gave the following lines in shift mode
(``timing/shift/CORNER/sta.tsv`` of the release report), the same as in
run 07.

==============================================  =========  =========  =========  =========
Hop                                             Setup SS   Hold SS    Setup FF   Hold FF
==============================================  =========  =========  =========  =========
core_clk flop to ``scan_lockup_11_0``           4,606      60.5       4,655      25.1
``scan_lockup_11_0`` to first ``pclk`` flop     4,524      5,022      4,603      5,009
last ``pclk`` flop to ``scan_lockup_11_1``      4,654      56.2       4,659      22.9
``scan_lockup_11_1`` to next core_clk flop      4,434      5,112      4,575      5,040
==============================================  =========  =========  =========  =========

The hold report on the final layout gave::

   hold cells: 1954, 198.3 um2, 924 leading to a scan input
   hold cell masters: HB4xp67_ASAP7_75t_L 1915 BUFx2_ASAP7_75t_L 39
   standard cells without taps and fill: 63380, 9416.4 um2
   neighbours on one leaf: 7167 hops, capture minus launch -5.1 to 5.1 ps, 95% within 0.9 ps
   neighbours on two leaves: 2207 hops, capture minus launch -30.0 to 32.6 ps, 95% within 17.0 ps

The timing models against sign-off at the eight ports gave the same
table as run 07 and run 08: +3.8 to +32.1 ps of setup at SS and +4.4 to
+12.6 ps of hold at FF, the model reading better.

4 What stays open
=================

The release closes every target of the specification, with the margins
and estimates that the README lists: hold at FF has 0.664 ps to spare,
paths through the SRAMs rest on typical-only models, and the timing
models read better than sign-off because they carry no OCV derate.
