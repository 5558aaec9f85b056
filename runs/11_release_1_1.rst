.. ======================================================================
.. 11_release_1_1.rst    release run of release 1.1
.. ======================================================================

==================================
Run 11: release run of release 1.1
==================================

1 Run
=====

``make signoff THREADS=8 RECORD=1`` ran in a fresh clone of commit e8ee81f
with ``build/`` an empty link to a cache folder and an empty home folder,
on the machine of run 10 (15 cores, 48 GB). For its first 15 minutes it
shared the machine with run 10's trial top self-test on four threads.
The one command built the layout from synthesis, the hand-off views, the
full sign-off run with ``--record``, the own checks, the sign-off
excerpts, the models' comparison at every signal port and the hold
report, and ended with exit status 0::

   SIGNOFF PASS tundra_elenc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS four_state unknown=0 samples=552 from=4_pclk_cycles netlist=1_2_yosys.v
   PASS four_state unknown=0 samples=552 from=4_pclk_cycles netlist=6_final.v
   PASS scan_shift chains=16 flops=9392 length=587..587 out_errors=0/1024 flop_errors=0/150272 netlist=6_final.v
   PASS vt_share slvt=13.7% limit=32% cells=63380 lvt=54694 slvt=8686 rvt=0 design=6_final.odb
   PASS clocks utilization=52.4% starting=47.0% core_clk: sinks=9325 insertion=251.0..324.5ps mean=280.4ps skew=73.4ps ...
   pass  no block shape on M7 in the reserved channel
   PASS views_ss_setup 343 ports, worst difference -0.2 ps (limit +1.0)
   PASS views_ff_hold 341 ports, worst difference -0.2 ps (limit +1.0)
   	Elapsed (wall clock) time (h:mm:ss or m:ss): 55:52.58
   	Maximum resident set size (kbytes): 11528652

It took 55 min 53 s of wall time, against 2 h 10 min for run 09 on the
slower machine of that session, and the largest resident set of a single
process was 11.5 GB (GNU time). Every one of the 29 judged checks passed;
``record`` is not judged in a run that writes the record. The
``runs/signoff.csv`` that the run wrote is byte for byte the committed
one, so the clone stayed clean. The final database has the SHA-256
``38d152dc0e949707...`` of release 1.0 (runs 07 to 10), and the abstract
and both timing models that the run built are the committed ones. The
figures of the README's table are this run's: setup +2.9 ps at SS in
``func``, hold +0.664 ps at FF in both modes, worst slew 0.267 ns, clock
pin slew 36.2 ps, port register skew 15.2 ps, IR drop 1.18% and 0.91%, 0
judged DRC markers, LVS clean, 74.7 mW.

2 Release sign-off
==================

In the same checkout ``make signoff-full THREADS=8 RELEASE=1`` then ran
``signoff run signoff/tundra_elenc.toml --release`` on that layout, with
nothing in ``signoff/pending``::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tundra_elenc: 30 passed; not applicable: frozen, antenna, levels, faults

The run wrote its report to the same folder, ``build/signoff/full``, and
so replaced the report of the first run; the first run's lines above are
from its log. A CI run of commit d7467b9 (``.ci/run`` in a clean clone,
empty home) passed in 9 min 1 s alongside it.

3 Hand-off
==========

``make handoff THREADS=8`` then ran in the same checkout on the release
sign-off's report:

It rebuilt the views, which equal the committed ones, wrote the sign-off
excerpts, compared the models with the release sign-off's report at every
signal port, failed the comparison on both models without margins, and
routed the trial chip top and its three bad inputs. It ended with exit
status 0 after 19 min 1 s, with 1.8 GB as the largest resident set::

   PASS views_ss_setup 343 ports, worst difference -0.2 ps (limit +1.0)
   PASS views_ff_hold 341 ports, worst difference -0.2 ps (limit +1.0)
   the comparison rejected both models without margins
   #macroValidPlanarAp    = 1392
   #macroNoAp             = 0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:23:32, elapsed time = 00:05:54, memory = 1497.62 (MB), peak = 1729.41 (MB)
   PASS drc 0 violations in drc.rpt, 0 in the router's last count
   PASS access 736 block pins and 1248 top pins, 0 without a wire on their layer, 0 access warnings in the log
   PASS clearance 0 wire shapes closer to a block obstruction than its spacing
   PASS m7 286 M7 shapes, 0 over a block outside its channel
   PASS bus 256 of 256 bus nets cross both blocks on M7 inside the channels
   trial top checks rejected the uncut abstract, the first pass and the bus net off the channel

The trial top and its bad inputs gave the wire length, via count and
check lines of run 10, and only the router's time differs. The abstract
of release 1.0 again routed with no violation in the router's count and
failed the clearance check with 736 wire shapes, the first pass failed
the drc check with 17 violations, and the moved bus net failed the
access, clearance, m7 and bus checks.

Release 1.1 is therefore signed off: one clean ``make signoff`` of commit
e8ee81f gave SIGNOFF PASS, every own check passed, ``--release`` passed
with nothing open, and the hand-off's comparison and trial top passed.
Release 1.0 stays buildable from commit 2f77a14, whose views are those of
runs 08 and 09.
