.. ======================================================================
.. 08_release_build.rst    first release build of commit 2f77a14
.. ======================================================================

====================================================
Run 08: release build and hand-off of commit 2f77a14
====================================================

1 Runs
======

Commit 2f77a14 carries run 07's flow and constraints, the views rebuilt
from run 07's layout and run 07's ``runs/signoff.csv``. Two fresh clones of
it were built side by side on one machine of 15 cores and 48 GB, each with
``build/`` an empty link to a cache folder, an empty home folder and 8
threads:

- ``make signoff THREADS=8 RELEASE=1 RECORD=1``.
- ``make handoff THREADS=8``, at a lower scheduling priority.

A first pair of the same runs was ended by a restart of the machine during
detailed routing. Each stage database that it had written up to global
routing was byte for byte that of run 07. Both runs were started again
from empty ``build/`` folders.

2 Release build
===============

The flow ran from synthesis to GDS and the views without a stop. The
sign-off command then refused the two options together::

   signoff run signoff/tundra_elenc.toml --out build/signoff/full -j 8 \
     --record --release
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command compares a release's figures with the committed record, so a
run that writes the record cannot be a release run. The own checks ran
after it as the make target intends, and passed::

   PASS four_state unknown=0 samples=552 from=4_pclk_cycles netlist=1_2_yosys.v
   PASS four_state unknown=0 samples=552 from=4_pclk_cycles netlist=6_final.v
   PASS scan_shift chains=16 flops=9392 length=587..587 out_errors=0/1024 flop_errors=0/150272 netlist=6_final.v
   PASS vt_share slvt=13.7% limit=32% cells=63380 lvt=54694 slvt=8686 rvt=0 design=6_final.odb

The ``clocks`` check passed as well, and the M7 channel check at the end
of the rebuild found none of 2,014 M7 shapes in the channel. ``make signoff``
took 1 h 35 min 38 s of wall time up to that point, with 11.4 GB as the
largest resident set. The rebuilt abstract and both timing models were
byte for byte the committed ones of run 07.

In the same checkout ``make signoff-full THREADS=8 RELEASE=1`` then ran
the sign-off command with ``--release`` on that layout, and it ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tundra_elenc: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure of its report equals the one of run 07.

3 Hand-off from a clean checkout
================================

``make handoff THREADS=8`` built the layout, the views, the full sign-off
run (without ``--release``) and the sign-off excerpts, and compared the
timing models with sign-off's slack at eight ports. It ended with exit
status 0 after 2 h 18 min 31 s of wall time, with 11.7 GB as the largest
resident set (GNU time), sharing the machine with the release build. Its
verdict file reads ``SIGNOFF PASS``. Its final database has the same
SHA-256 as the release build's (``38d152dc...``), and its abstract, both
timing models and the netlist are byte for byte the same. The two GDS
files differ only in the date fields of their library and structure
records.

The models' difference against sign-off at the eight ports is the one of
run 07 (integration notes, section 11): +3.8 to +32.1 ps of setup at SS and
+4.4 to +12.6 ps of hold at FF, the model reading better.
